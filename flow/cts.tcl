# Clock distribution

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage 5_3_clone
require_corner typ
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read latency at slow
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals trig_clk slow]} {
    stage_error "no trig_clk arrival at slow on [get_full_name $pin]"
  }
  return [expr {[dict get $arrivals trig_clk slow] * 1e9}]
}
proc register_mean {} {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] trig_clk] {
    if {![dict exists $corners slow]} continue
    set sum [expr {$sum + [dict get $corners slow]}]
    incr count
  }
  if {$count == 0} {
    stage_error "no trig_clk register latency at the slow corner"
  }
  return [expr {$sum / $count * 1e9}]
}

# Follow nets and cells
proc iterm_pin {iterm} {
  return [sta::find_pin [$iterm getName]]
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
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return ""
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_buffer {inst} {
  return [expr {$inst ne "" && [[sta::find_liberty_cell [[$inst getMaster] getName]] is_buffer]}]
}
# Sort the sinks of trig_clk
# A sink whose output carries the clock on is a clock gate; the macros'
# clock pins are kept apart, since they are clocked ahead of the registers.
proc passes_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[sta::is_clock [sta::find_pin [$iterm getName]]]} {
      return 1
    }
  }
  return 0
}
set clock_port [$block findBTerm trig_clk]
set clock_net [$clock_port getNet]
set registers {}
set gates {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    lappend macro_pins $iterm
  } elseif {[passes_clock $inst]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
puts "Distribution: trig_clk drives [llength $registers] registers, [llength $gates] clock gates and [llength $macro_pins] macro clock pins"

# Place a cell centred on a point, outside every macro and its halo
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macro_boxes {}
foreach macro [find_macros * *] {
  set box [$macro getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc place_at {inst x y} {
  global macro_boxes core
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $exits] 0] -> x y
  }
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin] + [$master getWidth]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin] + [$master getHeight]), [$core yMax] - [$master getHeight])}]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
proc inside_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Add a clock buffer on a net at a point; return it with its output net
proc add_buffer {master name input x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      $iterm connect $input
    }
  }
  place_at $inst $x $y
  return [list $inst $net]
}

# Feed a point from a net through repeaters no more than CTS_TRUNK_STEP apart
# The run follows a path of x y points with equal steps along it. Its last
# buffer stands at the end of the path; its output net is returned.
proc buffered_run {master prefix input path cells} {
  global dbu
  upvar #0 $cells added
  set legs {}
  set length 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $length $leg]
    set length [expr {$length + $leg}]
  }
  set pieces [expr {max(1, int(ceil($length / ($::env(CTS_TRUNK_STEP) * $dbu))))}]
  set net $input
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set at [expr {$length * $piece / $pieces}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 start size
      if {$at <= $start + $size || $leg eq [lindex $legs end]} break
    }
    set fraction [expr {$size > 0 ? ($at - $start) / $size : 1.0}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    lassign [add_buffer $master ${prefix}_$piece $net $x $y] inst net
    lappend added $inst
  }
  return $net
}

# Lay the trunk from the clock pin to the middle of the core
# The spine runs at the mean height of the registers, so that every tap
# stands in the middle of its region's registers.
set regions $::env(CTS_REGIONS)
set levels [expr {round(log($regions) / log(2))}]
if {1 << $levels != $regions} {
  stage_error "CTS_REGIONS must be a power of two, not $regions"
}
set y_sum 0.0
foreach iterm $registers {
  set y_sum [expr {$y_sum + [lindex [center [$iterm getInst]] 1]}]
}
set spine_y [expr {round($y_sum / [llength $registers])}]
set region_width [expr {double([$core dx]) / $regions}]
set middle_x [expr {[$core xMin] + [$core dx] / 2.0}]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set buffer $::env(CTS_TRUNK_BUFFER)
set spine_cells {}
lassign [add_buffer $buffer clock_trunk_0 $clock_net [$core xMin] $spine_y] root root_net
lappend spine_cells $root
set trunk_net [buffered_run $buffer clock_trunk $root_net [list [$core xMin] $spine_y $middle_x $spine_y] spine_cells]
puts [format "Distribution: trunk from the pin at (%.0f, %.0f) um to (%.0f, %.0f) um, %d buffers" \
  [expr {$port_x / $dbu}] [expr {$port_y / $dbu}] [expr {$middle_x / $dbu}] [expr {$spine_y / $dbu}] [llength $spine_cells]]

# Branch the spine east and west to one tap in the middle of each region
# Each level halves the span, so every tap sees the same number of
# buffers and the same length of wire from the middle of the core.
set nodes [list [list $trunk_net $middle_x [expr {[$core dx] / 2.0}]]]
for {set level 1} {$level <= $levels} {incr level} {
  set next {}
  foreach node $nodes {
    lassign $node net x span
    foreach side {west east} {
      set child_x [expr {$side eq "west" ? $x - $span / 2 : $x + $span / 2}]
      set region [expr {int(($child_x - [$core xMin]) / $region_width)}]
      set prefix [expr {$level == $levels ? "clock_tap_$region" : "clock_spine_${level}_$region"}]
      set child_net [buffered_run $buffer $prefix $net [list $x $spine_y $child_x $spine_y] spine_cells]
      lappend next [list $child_net $child_x [expr {$span / 2}]]
    }
  }
  set nodes $next
}
set tap_nets {}
foreach node [lsort -real -index 1 $nodes] {
  lappend tap_nets [lindex $node 0]
}
puts [format "Distribution: %d taps at y = %.0f um, %d trunk and spine buffers, %.0f um regions" \
  $regions [expr {$spine_y / $dbu}] [llength $spine_cells] [expr {$region_width / $dbu}]]

# The trunk and spine keep the default wire width and spacing
# With a rule of double width and spacing on these nets, build t4's
# detailed routing left 8 of them open (each buffer's Metal1 input pin
# not reached) and broke Metal3's minimum area 14 times, while the router
# reported no marker; sign-off's routing, LVS and parasitics checks failed
# on them (runs/closing-release-1.1.rst).

# Give each clock gate at most CTS_GATE_FANOUT registers, at its registers
# A gate whose registers are all on its own output and number more than
# that, or span more than CTS_CLUSTER_DIAMETER of half perimeter, is
# copied, one copy for each group of nearby registers, on the
# same enable and test enable. So every gate drives its registers
# directly, within the clock slew limit, and stands in the tree where a
# leaf buffer would. The gate keeps the group nearest to it, and each gate,
# copied or not, moves to the middle of its group: in an earlier build a gate
# that placement had left 485 um from its four registers gave them 517 ps of
# clock slew at typical.
proc groups_of {iterms size span} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] == 1 || ([llength $iterms] <= $size && $dx + $dy <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [center [$iterm getInst]] $axis]}]]
  # Cut so that each side holds whole groups where it can
  set count [expr {int(ceil(double([llength $iterms]) / $size))}]
  set cut [expr {$count > 1 ? $size * ($count / 2) : [llength $iterms] / 2}]
  set first [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $cut end] {lindex $entry 0}]
  return [concat [groups_of $first $size $span] [groups_of $second $size $span]]
}
proc middle_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] px py
    set x [expr {$x + double($px) / [llength $iterms]}]
    set y [expr {$y + double($py) / [llength $iterms]}]
  }
  return [list $x $y]
}
set span [expr {$::env(CTS_CLUSTER_DIAMETER) * $dbu}]
set copies 0
set split_gates 0
set moved_gates 0
foreach iterm $gates {
  set gate [$iterm getInst]
  set gated_net [[output_iterm $gate] getNet]
  set loads [net_loads $gated_net]
  set only_registers 1
  foreach load $loads {
    if {[[$load getInst] isBlock] || [passes_clock [$load getInst]] || [is_buffer [$load getInst]]} {
      set only_registers 0
    }
  }
  if {!$only_registers} continue
  set groups [groups_of $loads $::env(CTS_GATE_FANOUT) $span]
  lassign [center $gate] gate_x gate_y
  set ranked [lsort -real -index 0 [lmap group $groups {
    lassign [middle_of $group] x y
    list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $group
  }]]
  place_at $gate {*}[middle_of [lindex $ranked 0 1]]
  incr moved_gates
  if {[llength $groups] == 1} continue
  foreach entry [lrange $ranked 1 end] {
    set group [lindex $entry 1]
    set copy [odb::dbInst_create $block [$gate getMaster] clock_gate_$copies]
    set copy_net [odb::dbNet_create $block clock_gate_${copies}_net]
    $copy_net setSigType CLOCK
    foreach original [$gate getITerms] {
      if {[$original getSigType] in {POWER GROUND} || [$original getNet] eq "NULL"} continue
      set name [[$original getMTerm] getName]
      if {[$original isOutputSignal]} {
        [$copy findITerm $name] connect $copy_net
      } else {
        [$copy findITerm $name] connect [$original getNet]
      }
    }
    foreach load $group {
      $load disconnect
      $load connect $copy_net
    }
    place_at $copy {*}[middle_of $group]
    lappend gates [$copy findITerm [[$iterm getMTerm] getName]]
    incr copies
  }
  incr split_gates
}
puts "Distribution: $moved_gates gates moved to their register groups, $split_gates of them given $copies copies, [llength $gates] gates in all"

# Move each register and clock gate to the tap of its region
# The macros stay on the clock pin's net while the leaf trees are built.
proc region_of {inst} {
  global core region_width regions
  set x [lindex [center $inst] 0]
  return [expr {min($regions - 1, max(0, int(($x - [$core xMin]) / $region_width)))}]
}
foreach iterm [concat $registers $gates] {
  set net [lindex $tap_nets [region_of [$iterm getInst]]]
  $iterm disconnect
  $iterm connect $net
}

# Build the leaf trees of each tap and the tree of ring_clk
# The builder moves the driver of each net that it is given to the middle
# of its sinks, so the taps are held on the spine while it runs. It gives
# the gates of a tap a tree of their own, balanced against the registers'
# tree at the gates' clock pins, so a gated register comes a gate delay
# after its gate's clock pin. Moving each gate afterwards to the level of
# the tree that would centre its registers was tried: it made the latest
# register 0.2 ns later at slow, since the moved gates loaded the nets
# that they joined.
set tree_nets [lmap net $tap_nets {$net getName}]
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
foreach inst $spine_cells {
  $inst setPlacementStatus FIRM
}
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none \
  -repair_clock_nets
foreach inst $spine_cells {
  $inst setPlacementStatus PLACED
}

# Split the leaf nets whose far loads see a slow clock edge
# The builder's sink clustering can leave a few far loads on a leaf: in an
# earlier build one leaf clocked five gates and, 190 um from them, two or
# three more, which saw up to 240 ps of clock slew at typical. Once the
# trees are built, each leaf net whose loads, all registers and gates, see
# more than CTS_LEAF_SPLIT_SLEW at typical with placement parasitics is cut
# into groups of loads within CTS_LEAF_SPLIT_SPAN um of half perimeter. The
# group nearest the leaf buffer stays on it; each other group gets a copy
# of the leaf buffer at its middle, fed from the leaf buffer's input net,
# so the copy stands at the same level of the tree. A copy is added only
# while that input net stays within the fanout limit of 8. Most leaves span
# over 120 um and are left alone, since a buffer drives them well within
# the limit.
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {-> value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set split_span [expr {$::env(CTS_LEAF_SPLIT_SPAN) * $dbu}]
set leaf_copies 0
set leaf_skipped 0
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {![is_buffer $driver] || [lsearch -exact $spine_cells $driver] >= 0} continue
  lappend leaf_nets [list [$net getName] $net $driver]
}
foreach entry [lsort -index 0 $leaf_nets] {
  lassign $entry name net driver
  set loads [net_loads $net]
  set leaf 1
  foreach load $loads {
    if {[[$load getInst] isBlock] || [is_buffer [$load getInst]]} {
      set leaf 0
    }
  }
  if {!$leaf || [llength $loads] < 2} continue
  set worst 0.0
  foreach load $loads {
    set worst [expr {max($worst, [pin_slew [iterm_pin $load] typ])}]
  }
  if {$worst <= $::env(CTS_LEAF_SPLIT_SLEW)} continue
  set groups [groups_of $loads $::env(CTS_CLUSTER_SIZE) $split_span]
  if {[llength $groups] == 1} continue
  lassign [center $driver] driver_x driver_y
  set ranked [lsort -real -index 0 [lmap group $groups {
    lassign [middle_of $group] x y
    list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $group
  }]]
  set upper [[input_iterm $driver] getNet]
  foreach entry [lrange $ranked 1 end] {
    if {[llength [net_loads $upper]] >= 8} {
      incr leaf_skipped
      puts "Distribution: leaf net $name keeps a far group, since [$upper getName] has 8 loads"
      continue
    }
    set group [lindex $entry 1]
    lassign [add_buffer [[$driver getMaster] getName] clock_leaf_$leaf_copies $upper {*}[middle_of $group]] copy copy_net
    foreach load $group {
      $load disconnect
      $load connect $copy_net
    }
    incr leaf_copies
  }
  puts [format "Distribution: leaf net %s, %.3f ns at typical, split in %d groups" $name $worst [llength $groups]]
}
puts "Distribution: $leaf_copies leaf buffer copies at far load groups, $leaf_skipped groups left on their leaf"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Feed each macro from its region's tap through a buffer at its clock pins
# The buffer stands outside the halo on the side of the pins, so its net
# to the pins is short. The run leaves the spine at the tap of the region
# where it turns up to the pins' row, and goes along that row to the pins.
set macro_buffers {}
set macro_cells {}
set macro_index 0
set macros [dict create]
foreach iterm $macro_pins {
  dict set macros [[$iterm getInst] getName] [$iterm getInst]
}
foreach name [lsort [dict keys $macros]] {
  set macro [dict get $macros $name]
  set pins {}
  foreach iterm $macro_pins {
    if {[$iterm getInst] eq $macro} {
      lappend pins $iterm
    }
  }
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set box [$macro getBBox]
  set row [[[ord::get_db] findMaster $buffer] getHeight]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set buffer_y [expr {[$box yMin] - $halo - $row}]
  } else {
    set buffer_y [expr {[$box yMax] + $halo + $row}]
  }
  # Reach pins in the channel of a stacked pair from the channel's open end
  set up_x $x
  for {set y_step $spine_y} {$y_step < $buffer_y} {incr y_step [expr {10 * $dbu}]} {
    if {[inside_macro $x $y_step]} {
      if {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]} {
        set up_x [expr {[$box xMax] + $halo + 2 * $row}]
      } else {
        set up_x [expr {[$box xMin] - $halo - 2 * $row}]
      }
      break
    }
  }
  set region [expr {min($regions - 1, int(($up_x - [$core xMin]) / $region_width))}]
  set tap_x [expr {[$core xMin] + ($region + 0.5) * $region_width}]
  set feed [buffered_run $::env(CTS_MACRO_BUFFER) clock_macro_$macro_index [lindex $tap_nets $region] \
    [list $tap_x $spine_y $up_x $spine_y $up_x $buffer_y $x $buffer_y] macro_cells]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $feed
  }
  lappend macro_buffers [list $macro $feed]
  incr macro_index
}

# Clock the macros CTS_MACRO_ADVANCE ahead of the register mean at slow
# A macro read takes 6.65 to 6.76 ns from clock to output at slow, three
# quarters of the period, while its inputs have setup slack to spare. A
# macro run without delay reaches the macros about one leaf tree ahead of
# the registers, so each run gets the number of delay buffers, in series
# before its last buffer, that brings it nearest the target. The delay of
# one such buffer is measured on the first run that needs one. A run that
# is longer than the leaf tree gets none and stays nearer the mean.
proc add_delay {feed index} {
  set last [net_driver $feed]
  set input [input_iterm $last]
  set upper [$input getNet]
  lassign [center $last] x y
  lassign [add_buffer $::env(CTS_MACRO_BUFFER) clock_macro_delay_$index $upper $x $y] delay delay_net
  $input disconnect
  $input connect $delay_net
}
proc macro_latency {feed} {
  return [slow_arrival [iterm_pin [lindex [net_loads $feed] 0]]]
}
set mean [register_mean]
set target [expr {$mean - $::env(CTS_MACRO_ADVANCE)}]
set delay_index 0
set stage ""
foreach entry $macro_buffers {
  lassign $entry macro feed
  if {[macro_latency $feed] < $target} {
    set before [macro_latency $feed]
    add_delay $feed $delay_index
    incr delay_index
    estimate_parasitics -placement
    set stage [expr {[macro_latency $feed] - $before}]
    puts [format "Distribution: one macro delay buffer adds %.3f ns at slow" $stage]
    break
  }
}
# Add the rest in two rounds, each timed once, since the delay of a
# buffer depends on what it drives
for {set round 0} {$round < 2 && $stage ne ""} {incr round} {
  foreach entry $macro_buffers {
    lassign $entry macro feed
    for {set count [expr {round(($target - [macro_latency $feed]) / $stage)}]} {$count > 0} {incr count -1} {
      add_delay $feed $delay_index
      incr delay_index
    }
  }
  estimate_parasitics -placement
}
foreach entry $macro_buffers {
  lassign $entry macro feed
  set latency [macro_latency $feed]
  puts [format "Distribution: macro %s clocked at %.3f ns at slow, %.3f ns before the register mean of %.3f ns" \
    [$macro getName] $latency [expr {$mean - $latency}] $mean]
}
puts "Distribution: $delay_index macro delay buffers"

# Legalize the tree buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree
# Latency is listed for the macro clock pins and for the registers, at
# every corner, and at slow for the registers of each region.
report_clock_skew -corner slow
report_clock_skew -corner fast
set file [open $reports/cts_latency.txt w]
dict for {clock pins} [::clock_arrival::latencies] {
  set macros {}
  set by_corner [dict create]
  set by_region [dict create]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict for {corner seconds} $corners {
      if {[$inst isBlock]} {
        lappend macros [list $corner [get_full_name $pin] [expr {$seconds * 1e9}]]
        continue
      }
      dict lappend by_corner $corner [expr {$seconds * 1e9}]
      if {$corner eq "slow"} {
        dict lappend by_region [region_of $inst] [expr {$seconds * 1e9}]
      }
    }
  }
  set lines {}
  dict for {corner values} $by_corner {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "Tree %s %s: %d registers, latency %.3f to %.3f ns, mean %.3f ns" $clock $corner \
      [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean]
  }
  if {$clock eq "trig_clk"} {
    foreach region [lsort -integer [dict keys $by_region]] {
      set sorted [lsort -real [dict get $by_region $region]]
      set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
      lappend lines [format "Tree %s slow: region %d, %d registers, latency %.3f to %.3f ns, mean %.3f ns" $clock \
        $region [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $mean]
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
    lappend lines [format "Tree %s %s: macro pin %s, latency %.3f ns" $clock {*}$entry]
  }
  foreach line $lines {
    puts $line
    puts $file $line
  }
}
close $file

# Report each gate's registers and their span
set file [open $reports/cts_gates.txt w]
set widest 0.0
set most 0
foreach iterm $gates {
  set gate [$iterm getInst]
  set loads [net_loads [[output_iterm $gate] getNet]]
  set xs [lmap load $loads {lindex [center [$load getInst]] 0}]
  set ys [lmap load $loads {lindex [center [$load getInst]] 1}]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set widest [expr {max($widest, $span)}]
  set most [expr {max($most, [llength $loads])}]
  puts $file [format "%s %d registers, %.0f um half perimeter, on %s" [$gate getName] [llength $loads] $span [[$iterm getNet] getName]]
}
close $file
puts [format "Tree: %d clock gates, at most %d registers and %.0f um of register span each" [llength $gates] $most $widest]

# Report the clock pin slew at every corner
# Sign-off judges it at the typical corner against its clock slew limit.
foreach corner {slow typ fast} {
  report_clock_pin_slew $corner $::env(CTS_MAX_CLOCK_SLEW)
}

# Count the clock buffers and list the longest clock nets
set clock_nets {}
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set box [$net getTermBBox]
  lappend clock_nets [list [$net getName] [expr {double([$box dx] + [$box dy]) / $dbu}] [llength [$net getITerms]]]
  if {[is_buffer [net_driver $net]]} {
    incr clock_buffers
  }
}
puts "Tree: $clock_buffers clock buffers, [llength $spine_cells] on the trunk and spine, [llength $macro_cells] + $delay_index at the macros"
foreach entry [lrange [lsort -real -decreasing -index 1 $clock_nets] 0 4] {
  puts [format "Tree: clock net %s, %.0f um half perimeter, %d pins" {*}$entry]
}

set slack [worst_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
puts [format "Tree: setup WNS %.3f ns at slow, hold WNS %.3f ns at fast, before the SDC is read again" $slack $hold]
puts "Tree: [sta::network_leaf_instance_count] instances"

save_stage 6_1_cts
