# Clock tree

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage 5_3_clone
require_corner typ
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Build the trees of trig_clk and ring_clk
# The root buffer sits at the clock pins on the west edge. The Liberty
# fanout limit of 8 binds the tree too, so leaves are clusters of at most 8
# sinks, and buffers are repeated along the strip.
# The builder balances the macro clock pins against the registers by its
# insertion delay; the macros are clocked earlier after it.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none \
  -repair_clock_nets

# Move each branching clock buffer to the middle of its loads
# The builder puts a buffer at its branch point. Where that point falls on a
# macro, the buffer lands at the macro's edge or is legalized far off: the
# middle ingest gate's leaf buffers sat up to 450 um from their six
# registers, east of the middle buffer macro. Each buffer that drives two or
# more loads and is itself driven by a clock buffer moves, leaves first, to
# the centroid of its loads, outside every macro and its halo. Repeaters
# (one load), the buffers at the roots and gates, and the macro tree, whose
# clusters span the strip, stay.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set limit [expr {$::env(CTS_BUFFER_OFFSET) * $dbu}]
set macro_boxes {}
foreach macro [find_macros * *] {
  set box [$macro getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clock_buffer_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
}
proc clock_buffer_height {inst} {
  global heights
  set name [$inst getName]
  if {[dict exists $heights $name]} {
    return [dict get $heights $name]
  }
  set height 0
  foreach load [clock_buffer_loads $inst] {
    if {[string match clkbuf_* [$load getName]]} {
      set height [expr {max($height, [clock_buffer_height $load] + 1)}]
    }
  }
  dict set heights [$inst getName] $height
  return $height
}
set heights [dict create]
set branches {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set loads [clock_buffer_loads $inst]
  if {[llength $loads] < 2} continue
  set drives_macro 0
  foreach load $loads {
    if {[[$load getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {$drives_macro} continue
  set driver ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]
        }
      }
    }
  }
  if {![string match clkbuf_* $driver]} continue
  lappend branches [list $inst [clock_buffer_height $inst]]
}
set moved 0
set moved_distance 0.0
foreach entry [lsort -integer -index 1 $branches] {
  set inst [lindex $entry 0]
  set loads [clock_buffer_loads $inst]
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [center $load] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set x [expr {round($x / [llength $loads])}]
  set y [expr {round($y / [llength $loads])}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $exits] 0] -> x y
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  lassign [center $inst] old_x old_y
  set distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
  if {$distance <= $limit} continue
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr moved
  set moved_distance [expr {max($moved_distance, double($distance) / $dbu)}]
}
puts [format "Tree: %d of %d branching buffers moved to their loads, at most %.0f um" \
  $moved [llength $branches] $moved_distance]

# Split the clock nets whose loads lie far apart
# A leaf on a gated clock with few registers is one cluster, however far
# its registers lie: in run r2 one sg13g2_buf_16 of the outer ingest's
# gated clock drove two port registers at (290, 722) and three register
# copies near (488, 495), 425 um of half perimeter, and two clock pins saw
# 152.39 ps at the typical corner against the limit of 150 ps. The builder
# also hangs registers on branch nets: in r3, engine 0's gated clock had a
# branch buffer driving three leaf buffers and three registers from 838 to
# 2,169 um, and its registers saw 380 ps at slow. Each clock buffer net
# that drives a register, a clock gate or a leaf buffer's register group
# and spans more than CTS_LEAF_SPAN um of half perimeter is cut at the
# widest gap along its longer side. The tree's upper nets, which drive only
# buffers and span the strip by design, and the macro tree stay. The
# builder's dummy loads (clkload*) stay with the original buffer and do not
# count in the span. The original buffer keeps the group nearer to it, and
# a copy of the buffer drives the other group from the same input net, so
# both groups keep the same number of buffer levels. Where the input net
# already carries CTS_CLUSTER_SIZE loads, the copy is put in series
# instead, so that no clock buffer drives more than the Liberty fanout
# limit. Each buffer then moves to the middle of its group.
proc place_at_loads {inst loads} {
  global macro_boxes core
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [center $load] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set x [expr {round($x / [llength $loads])}]
  set y [expr {round($y / [llength $loads])}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $exits] 0] -> x y
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
proc leaf_span {loads} {
  global dbu
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [center $load] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {double($dx + $dy) / $dbu}] [expr {$dx >= $dy ? 0 : 1}]]
}
proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$output && [$iterm isOutputSignal]} {
      return $iterm
    }
    if {!$output && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}
set span_limit $::env(CTS_LEAF_SPAN)
set work {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set loads [clock_buffer_loads $inst]
  if {[llength $loads] < 2} continue
  set candidate 0
  foreach load $loads {
    if {[[$load getMaster] isBlock]} {
      set candidate 0
      break
    }
    if {![string match clkbuf_* [$load getName]] && ![string match clkload* [$load getName]]} {
      set candidate 1
    }
  }
  if {$candidate} {
    lappend work $inst
  }
}
set splits 0
set series 0
set widest 0.0
while {[llength $work] > 0} {
  set inst [lindex $work 0]
  set work [lrange $work 1 end]
  set out_iterm [signal_iterm $inst 1]
  set out_net [$out_iterm getNet]
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} continue
  set loads {}
  foreach iterm $sinks {
    lappend loads [$iterm getInst]
  }
  lassign [leaf_span $loads] span axis
  if {$span <= $span_limit} continue
  set widest [expr {max($widest, $span)}]
  # Cut at the widest gap along the longer side
  set ordered {}
  foreach iterm $sinks {
    lappend ordered [list $iterm [lindex [center [$iterm getInst]] $axis]]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set cut 1
  set gap -1
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    set step [expr {[lindex $ordered $i 1] - [lindex $ordered [expr {$i - 1}] 1]}]
    if {$step > $gap} {
      set gap $step
      set cut $i
    }
  }
  set first {}
  set second {}
  foreach entry [lrange $ordered 0 [expr {$cut - 1}]] {
    lappend first [lindex $entry 0]
  }
  foreach entry [lrange $ordered $cut end] {
    lappend second [lindex $entry 0]
  }
  # The buffer keeps the group nearer to it
  set own_coordinate [lindex [center $inst] $axis]
  set first_far [expr {abs([lindex $ordered 0 1] - $own_coordinate)}]
  set second_far [expr {abs([lindex $ordered end 1] - $own_coordinate)}]
  if {$first_far > $second_far} {
    lassign [list $second $first] first second
  }
  set in_iterm [signal_iterm $inst 0]
  set in_net [$in_iterm getNet]
  set in_loads 0
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr in_loads
    }
  }
  set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_leaf_split_$splits]
  set copy_net [odb::dbNet_create $block clknet_leaf_split_$splits]
  $copy_net setSigType CLOCK
  [signal_iterm $copy 1] connect $copy_net
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $copy_net
  }
  # In series the original net keeps the copy as a load, so only the
  # copy's own net is looked at again
  set again [list $inst $copy]
  if {$in_loads < $::env(CTS_CLUSTER_SIZE)} {
    [signal_iterm $copy 0] connect $in_net
  } else {
    [signal_iterm $copy 0] connect $out_net
    set again [list $copy]
    incr series
  }
  set first_loads {}
  foreach iterm $first {
    lappend first_loads [$iterm getInst]
  }
  set second_loads {}
  foreach iterm $second {
    lappend second_loads [$iterm getInst]
  }
  place_at_loads $inst $first_loads
  place_at_loads $copy $second_loads
  lappend work {*}$again
  incr splits
}
global_connect
puts [format "Tree: %d clock nets split (%d in series), widest %.0f um half perimeter, limit %.0f um" \
  $splits $series $widest $span_limit]

# Clock the macros ahead of the registers
# A macro's read binds: clock to output takes 6.65 to 6.76 ns of the 8.7 ns
# period at the slow corner. The builder clocks the macros with the latest
# registers, by chains of delay buffers: in r3, 0.21 to 0.73 ns after the
# register mean at slow (4.285 ns for the inner buffer against 3.580 ns,
# placement estimate). On r3's routed database the inner buffer's read
# missed by 0.028 ns and the table's read met by 0.023 ns, while every
# macro input kept 1.94 ns or more of setup slack and every read 1.93 ns
# or more of hold slack (runs/closure-fourth.rst). The builder gives the
# macros trees of their own. Each buffer that drives only macro clock pins,
# directly or through buffers, later than the register mean less CTS_MACRO_ADVANCE ns
# at slow is fed instead from a net further up its chain: of the first
# net that brings its macros to that target and the one below it, the
# one nearer the target, or else the highest within reach. A
# tapped net lies within CTS_BUF_DISTANCE of the buffer and has room for
# one more load under the fanout limit. The buffers that the tap passes
# by are removed when they are left without a load. The builder's
# -delay_buffer_derate changed none of these latencies (0.4 and 0.6 gave
# r3's tree).
proc slow_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $arrivals {
    if {[dict exists $corners slow]} {
      return [expr {[dict get $corners slow] * 1e9}]
    }
  }
  return ""
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc is_tree_buffer {inst} {
  return [expr {$inst ne "" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]}]
}
# Tell whether a clock net reaches macro clock pins alone, through buffers
proc drives_only_macros {net} {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[$inst isBlock]} continue
    if {![is_tree_buffer $inst]} {
      return 0
    }
    if {![drives_only_macros [[$inst findITerm X] getNet]]} {
      return 0
    }
  }
  return 1
}
proc sta_pin {inst pin} {
  return [sta::find_pin [[$inst findITerm $pin] getName]]
}
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta_pin $inst [[$iterm getMTerm] getName]]
    }
  }
  return ""
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_sum 0.0
set register_count 0
set macro_nets [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] trig_clk] {
  if {![dict exists $corners slow]} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst isBlock]} {
    set net [[$inst findITerm [get_name [$pin port]]] getNet]
    set latency [expr {[dict get $corners slow] * 1e9}]
    if {![dict exists $macro_nets [$net getName]] || [dict get $macro_nets [$net getName]] < $latency} {
      dict set macro_nets [$net getName] $latency
    }
  } else {
    set register_sum [expr {$register_sum + [dict get $corners slow]}]
    incr register_count
  }
}
if {$register_count == 0} {
  stage_error "no trig_clk register latency at the slow corner"
}
set register_mean [expr {$register_sum / $register_count * 1e9}]
set macro_target [expr {$register_mean - $::env(CTS_MACRO_ADVANCE)}]
set reach [expr {$::env(CTS_BUF_DISTANCE) * $dbu}]
set taps 0
set bypassed 0
dict for {name latency} $macro_nets {
  set net [$block findNet $name]
  set buffer [net_driver $net]
  if {![is_tree_buffer $buffer] || $latency <= $macro_target} {
    puts [format "Tree: macro clock net %s at %.3f ns (slow), target %.3f ns, left" $name $latency $macro_target]
    continue
  }
  # A register on the same buffer would be clocked early with the macros
  if {![drives_only_macros $net]} {
    puts [format "Tree: macro clock net %s at %.3f ns (slow) also clocks registers, left" $name $latency]
    continue
  }
  set input [$buffer findITerm A]
  set input_arrival [slow_arrival [sta_pin $buffer A]]
  lassign [$buffer getLocation] bx by
  set tap ""
  set predicted $latency
  set current [$input getNet]
  set upper [net_driver $current]
  while {[is_tree_buffer $upper]} {
    set upper_net [[$upper findITerm A] getNet]
    set source [net_driver $upper_net]
    if {$source eq ""} break
    set source_arrival [slow_arrival [output_pin $source]]
    if {$source_arrival eq ""} break
    lassign [$source getLocation] sx sy
    set distance [expr {abs($sx - $bx) + abs($sy - $by)}]
    if {$distance <= $reach && [llength [net_loads $upper_net]] < $::env(CTS_CLUSTER_SIZE)} {
      set estimate [expr {$latency - ($input_arrival - $source_arrival)}]
      if {$estimate <= $macro_target} {
        # The first net at or before the target, or the one before it
        # where that lies nearer the target
        if {$tap eq "" || $macro_target - $estimate < $predicted - $macro_target} {
          set tap $upper_net
          set predicted $estimate
        }
        break
      }
      set tap $upper_net
      set predicted $estimate
    }
    if {![is_tree_buffer $source]} break
    set upper $source
  }
  if {$tap eq ""} {
    puts [format "Tree: macro clock net %s at %.3f ns (slow), target %.3f ns, no net within reach" $name $latency $macro_target]
    continue
  }
  set old [$input getNet]
  $input disconnect
  $input connect $tap
  incr taps
  # Take down the buffers that the tap leaves without a load
  while {[llength [net_loads $old]] == 0} {
    set driver [net_driver $old]
    if {![is_tree_buffer $driver]} break
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    incr bypassed
    set old $next
  }
  puts [format "Tree: macro clock net %s at %.3f ns (slow), target %.3f ns, fed from %s, about %.3f ns" \
    $name $latency $macro_target [$tap getName] $predicted]
}
puts [format "Tree: %d macro clock buffers fed earlier, %d buffers removed; register mean %.3f ns at slow" \
  $taps $bypassed $register_mean]

# Legalize the tree buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree
# Latency is listed for the macro clock pins and for the registers, at
# both corners, so that their balance can be read from the log.
report_clock_skew -corner slow
report_clock_skew -corner fast
set file [open $reports/cts_latency.txt w]
dict for {clock pins} [::clock_arrival::latencies] {
  set macros {}
  set registers [dict create]
  dict for {pin corners} $pins {
    set cell [get_name [[$pin instance] cell]]
    dict for {corner seconds} $corners {
      if {[regexp {^RM_IHPSG13} $cell]} {
        lappend macros [list $corner [get_full_name $pin] [expr {$seconds * 1e9}]]
      } else {
        dict lappend registers $corner [expr {$seconds * 1e9}]
      }
    }
  }
  dict for {corner values} $registers {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    foreach channel [list stdout $file] {
      puts $channel [format "Tree %s %s: %d registers, latency %.3f to %.3f ns, mean %.3f ns" $clock $corner \
        [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean]
    }
  }
  foreach pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock]} continue
    dict for {corner seconds} [dict get $arrivals $clock] {
      lappend macros [list $corner [get_full_name $pin] [expr {$seconds * 1e9}]]
    }
  }
  foreach entry [lsort -index 1 [lsort -unique $macros]] {
    foreach channel [list stdout $file] {
      puts $channel [format "Tree %s %s: macro pin %s, latency %.3f ns" $clock {*}$entry]
    }
  }
}
close $file

# Report the clock pin slew at every corner
# Sign-off judges it at the typical corner against its clock slew limit.
foreach corner {slow typ fast} {
  report_clock_pin_slew $corner $::env(CTS_MAX_CLOCK_SLEW)
}

# List the longest clock nets
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set box [$net getTermBBox]
  lappend clock_nets [list [$net getName] [expr {double([$box dx] + [$box dy]) / $dbu}] [llength [$net getITerms]]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $clock_nets] 0 4] {
  puts [format "Tree: clock net %s, %.0f um half perimeter, %d pins" {*}$entry]
}

set slack [worst_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
puts [format "Tree: setup WNS %.3f ns at slow, hold WNS %.3f ns at fast, before the SDC is read again" $slack $hold]
puts "Tree: [sta::network_leaf_instance_count] instances"

save_stage 6_1_cts
