# Register cloning by location

source [file join [file dirname [info script]] load.tcl]
load_stage 5_2_detail_place
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
set slack_before [worst_slack -corner slow -max]
set tns_before [total_negative_slack -corner slow -max]

set span_limit [expr {$::env(CLONE_SPAN_UM) * $dbu}]
set min_loads $::env(CLONE_MIN_LOADS)
set max_loads $::env(CLONE_MAX_LOADS)
set max_copies $::env(CLONE_MAX_COPIES)

# Find the output pin of a buffer
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Collect the loads behind a net's buffer tree
# Buffers and inverters that synthesis or repair_design added are looked
# through. Their instances and inner nets are returned too, so that the tree
# can be taken down. A load behind an odd number of inverters goes into the
# inverted list. A port in the tree stops the search, because its net must
# stay. An inverter whose tree holds a port or a scan input stays as a load.
proc tree_of {net} {
  set loads {}
  set inverted {}
  set buffers {}
  set nets {}
  set ports [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [output_of $inst]
    if {![regexp {^sg13g2_(buf|inv)_} $master] || [$inst isDoNotTouch] ||
        $output eq "" || [$output getNet] eq "NULL"} {
      lappend loads $iterm
      continue
    }
    lassign [tree_of [$output getNet]] inner_loads inner_inverted inner_buffers inner_nets inner_ports
    if {[string match sg13g2_inv_* $master]} {
      set scan [lmap load [concat $inner_loads $inner_inverted] {expr {[stays_on_original $load] ? 1 : [continue]}}]
      if {$inner_ports > 0 || [llength $scan] > 0} {
        lappend loads $iterm
        continue
      }
      lassign [list $inner_inverted $inner_loads] inner_loads inner_inverted
    }
    lappend loads {*}$inner_loads
    lappend inverted {*}$inner_inverted
    lappend buffers $inst {*}$inner_buffers
    lappend nets [$output getNet] {*}$inner_nets
    incr ports $inner_ports
  }
  return [list $loads $inverted $buffers $nets $ports]
}

# Tell a register that cloning must leave alone
# Synchronizer stages would feed two flops, which the crossing rules forbid.
proc excluded_register {inst} {
  set name [$inst getName]
  return [expr {[regexp {_sync/} $name] || [$inst isDoNotTouch]}]
}

# Split load points into groups by location
# Each point is {item x y}. The largest group that the test command
# rejects is halved at the median of its longer side, until every group
# passes or there are as many groups as the limit (0 for none). Each group
# is returned as {{x y} items}, with its centre at the mean of its points.
proc split_points {points test {limit 0}} {
  set groups [list $points]
  while {$limit == 0 || [llength $groups] < $limit} {
    set index -1
    set largest 1
    set position 0
    foreach group $groups {
      if {[llength $group] > $largest && ![{*}$test $group]} {
        set index $position
        set largest [llength $group]
      }
      incr position
    }
    if {$index < 0} break
    set group [lindex $groups $index]
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $group]
    set half [expr {[llength $sorted] / 2}]
    set groups [lreplace $groups $index $index [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  set result {}
  foreach group $groups {
    set count [llength $group]
    set cx [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / $count}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / $count}]
    lappend result [list [list $cx $cy] [lmap point $group {lindex $point 0}]]
  }
  return $result
}

# Tell whether a group of points holds at most a number of points
proc at_most {capacity group} {
  return [expr {[llength $group] <= $capacity}]
}

# Tell whether one copy can drive a group of loads through one leaf level
# Its leaf cells, one for each eight loads of a polarity, must leave a
# pin of the fanout limit free for the scan output or a feed buffer, and
# the loads must lie within the span limit.
proc copy_fits {group} {
  global span_limit max_loads inverted_load
  set fanout $::env(CLONE_FANOUT)
  set flipped [llength [lmap point $group {expr {[info exists inverted_load([lindex $point 0])] ? 1 : [continue]}}]]
  set straight [expr {[llength $group] - $flipped}]
  set leaves [expr {($straight + $fanout - 1) / $fanout + ($flipped + $fanout - 1) / $fanout}]
  set xs [lmap point $group {lindex $point 1}]
  set ys [lmap point $group {lindex $point 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$leaves < $fanout && [llength $group] <= $max_loads && $span <= $span_limit}]
}

# Give a pin list its location points
proc points_of {pins} {
  return [lmap iterm $pins {concat [list $iterm] [lrange [$iterm getAvgXY] 1 2]}]
}

# Find the net of a buffer tree whose driver is nearest to a point
# The tree is climbed from the given net to its first driver that is not
# a buffer, then searched down. Nets that already drive the fanout limit
# are passed over while others remain.
proc nearest_tree_net {net x y} {
  set root $net
  while {1} {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} break
    set input [$inst findITerm A]
    if {[$input getNet] eq "NULL"} break
    set root [$input getNet]
  }
  set best $net
  set best_distance -1
  set queue [list $root]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$current getFirstOutput]
    set loads [expr {[llength [$current getITerms]] - 1}]
    if {$driver ne "NULL" && $loads < $::env(CLONE_FANOUT)} {
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
      set output [output_of $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $best
}

# Give the clones' data input a buffer at the original register's place
# Only the buffer loads the original's input net, so its other loads keep
# their timing. One buffer serves every clone of a register.
set feed_buffers 0
set feeds [dict create]
proc feed_net {inst pin x y} {
  global block feeds
  set key "[$inst getName] [[$pin getMTerm] getName]"
  if {[dict exists $feeds $key]} {
    return [dict get $feeds $key]
  }
  incr ::feed_buffers
  set master [[ord::get_db] findMaster $::env(CLONE_TRUNK_BUFFER)]
  set buffer [odb::dbInst_create $block $master "clone_feed_buffer_$::feed_buffers"]
  set net [odb::dbNet_create $block "clone_feed_net_$::feed_buffers"]
  [$buffer findITerm A] connect [$pin getNet]
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set feeds $key $net
  return $net
}

# Tell the setup slack at a register's data input in ns
proc input_slack {inst} {
  set slack [get_property [sta::find_pin [[$inst findITerm D] getName]] slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

# Keep a load on the original register
# Scan data inputs keep the stitched chain order.
proc stays_on_original {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SCD"}]
}

# Move a pin onto a net
proc connect_to {iterm net} {
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
  }
}

# Place a buffer or inverter that drives a new net
set tree_buffers 0
proc tree_cell {master net centre} {
  global block
  incr ::tree_buffers
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clone_tree_buffer_$::tree_buffers"]
  set inner [odb::dbNet_create $block "clone_tree_net_$::tree_buffers"]
  [$cell findITerm A] connect $net
  [output_of $cell] connect $inner
  $cell setLocation [lindex $centre 0] [lindex $centre 1]
  $cell setPlacementStatus PLACED
  return $inner
}

# Build a fanout tree by location
# The loads are split into groups of at most eight, each behind a leaf
# cell at its centre. Only when there are more than eight groups does a
# level of larger buffers go above them. Inverted loads get an inverter
# as their leaf cell, so the inversion that the old tree held is kept.
proc buffer_loads {net pins inverted} {
  set fanout $::env(CLONE_FANOUT)
  set leaf [expr {$inverted ? $::env(CLONE_LEAF_INVERTER) : $::env(CLONE_LEAF_BUFFER)}]
  if {[llength $pins] == 0} return
  set capacity $fanout
  while {[llength $pins] > $capacity * $fanout} {
    set capacity [expr {$capacity * $fanout}]
  }
  foreach group [split_points [points_of $pins] [list at_most $capacity]] {
    lassign $group centre members
    if {[llength $members] == 1 && !$inverted} {
      connect_to [lindex $members 0] $net
    } elseif {[llength $members] <= $fanout} {
      set inner [tree_cell $leaf $net $centre]
      foreach iterm $members {
        connect_to $iterm $inner
      }
    } else {
      buffer_loads [tree_cell $::env(CLONE_TRUNK_BUFFER) $net $centre] $members $inverted
    }
  }
}

# Find the registers to clone
# A clone stands far from the original's input, so only registers with
# input slack to spare are cloned. The loads are split until each copy
# drives them through one level of leaf cells, within the span limit.
# A register that would need more than CLONE_MAX_COPIES copies gets that
# many, and repair_design buffers what is left.
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  if {[excluded_register $inst]} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net isDoNotTouch]} continue
    lassign [tree_of $net] loads inverted buffers nets ports
    if {$ports > 0} continue
    set movable [lmap iterm [concat $loads $inverted] {expr {[stays_on_original $iterm] ? [continue] : $iterm}}]
    set count [llength $movable]
    if {$count < $min_loads} continue
    set xs {}
    set ys {}
    foreach iterm $movable {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span < $span_limit && $count < $max_loads} continue
    set slack [input_slack $inst]
    if {$slack < $::env(CLONE_MIN_INPUT_SLACK)} {
      puts [format "Clone: %s left alone, %.3f ns of input slack" [$inst getName] $slack]
      continue
    }
    foreach iterm $inverted {
      set inverted_load($iterm) 1
    }
    set groups [split_points [points_of $movable] copy_fits $max_copies]
    lappend candidates [list $inst $output $loads $inverted $buffers $nets $span $groups]
    puts [format "Clone: %s, %d loads (%d inverted) over %.0f um, %d copies%s" [$inst getName] \
      [expr {[llength $loads] + [llength $inverted]}] [llength $inverted] [expr {double($span) / $dbu}] [llength $groups] \
      [expr {[llength $groups] == $max_copies ? ", the limit" : ""}]]
  }
}
puts "Clone: [llength $candidates] registers to clone"

# Take down the old buffer trees
# Every load goes straight onto the register's net first, so that a clone
# copies the input nets that stay. Inverted loads go behind one inverter
# beside the register, because a clone of another register may copy one
# of them as its data input before they reach their own leaf inverter.
set removed 0
set polarity_inverters {}
foreach candidate $candidates {
  lassign $candidate inst output loads inverted buffers nets span clusters
  foreach iterm [concat $loads $inverted] {
    $iterm disconnect
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
    incr removed
  }
  foreach inner $nets {
    odb::dbNet_destroy $inner
  }
  foreach iterm $loads {
    $iterm connect [$output getNet]
  }
  if {[llength $inverted] > 0} {
    lassign [$inst getLocation] x y
    set net [tree_cell $::env(CLONE_LEAF_INVERTER) [$output getNet] [list $x $y]]
    lappend polarity_inverters [[$net getFirstOutput] getInst]
    foreach iterm $inverted {
      $iterm connect $net
    }
  }
}

# Refresh the estimates
# Without this the estimator still holds the removed nets when the clones
# arrive, and the next estimate stops with EST-0104.
estimate_parasitics -placement

# Clone each register and split its loads by location
# A clone copies every input connection of the original, scan pins too,
# so that it holds the same value in every mode. Its data inputs come
# through a buffer at the original's first place, its reset and scan enable from the
# nearest net of the same buffer tree, and a tied pin gets a tie cell of
# its own. The original keeps the group nearest to it and moves to its
# centre; each other group gets a clone at its centre.
set report {}
set cloned 0
set clones {}
foreach candidate $candidates {
  lassign $candidate inst output loads inverted buffers nets span clusters
  set name [$inst getName]
  set master [$inst getMaster]
  set root_net [$output getNet]
  set pin_name [[$output getMTerm] getName]

  set kept [lmap iterm $loads {expr {[stays_on_original $iterm] ? $iterm : [continue]}}]

  # Give the original the cluster nearest to it
  lassign [$inst getLocation] ox oy
  set nearest 0
  set nearest_distance -1
  set index 0
  foreach cluster $clusters {
    lassign [lindex $cluster 0] cx cy
    set distance [expr {abs($cx - $ox) + abs($cy - $oy)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }

  set entry [list $name $pin_name [expr {[llength $loads] + [llength $inverted]}] [expr {double($span) / $dbu}] {}]
  set copy 0
  set index 0
  foreach cluster $clusters {
    lassign $cluster centre members
    if {$index == $nearest} {
      set holder $inst
      set net $root_net
      set members [concat $kept $members]
      $inst setLocation [lindex $centre 0] [lindex $centre 1]
    } else {
      incr copy
      set holder [odb::dbInst_create $block $master "${name}_clone_$copy"]
      lassign $centre cx cy
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        if {[[$pin getNet] getSigType] in {POWER GROUND}} continue
        set pin_net [$pin getNet]
        set driver [$pin_net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
          set tie [odb::dbInst_create $block [[$driver getInst] getMaster] "[$holder getName]_tie"]
          set pin_net [odb::dbNet_create $block "[$holder getName]_tie_net"]
          [$tie findITerm [[$driver getMTerm] getName]] connect $pin_net
          $tie setLocation $cx $cy
          $tie setPlacementStatus PLACED
        } elseif {[[$pin getMTerm] getName] in {D SCD}} {
          set pin_net [feed_net $inst $pin $ox $oy]
        } elseif {[[$pin getMTerm] getName] in {RESET_B SCE}} {
          set pin_net [nearest_tree_net $pin_net $cx $cy]
        }
        [$holder findITerm [[$pin getMTerm] getName]] connect $pin_net
      }
      set net [odb::dbNet_create $block "[$root_net getName]_clone_$copy"]
      [$holder findITerm $pin_name] connect $net
      $holder setOrient [$inst getOrient]
      $holder setLocation [lindex $centre 0] [lindex $centre 1]
      $holder setPlacementStatus PLACED
      incr cloned
      lappend clones $holder
    }
    buffer_loads $net [lmap iterm $members {expr {[info exists inverted_load($iterm)] ? [continue] : $iterm}}] 0
    buffer_loads $net [lmap iterm $members {expr {[info exists inverted_load($iterm)] ? $iterm : [continue]}}] 1
    lassign [$holder getLocation] hx hy
    set names [lmap iterm $members {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    lset entry 4 end+1 [list [$holder getName] [expr {double($hx) / $dbu}] [expr {double($hy) / $dbu}] $names]
    incr index
  }
  lappend report $entry
}
# Remove the polarity inverters that no load needs any more
foreach cell $polarity_inverters {
  set net [[output_of $cell] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr tree_buffers -1
  }
}
puts "Clone: $cloned clones added, $removed buffers and inverters of the old trees removed, $tree_buffers cells in the new trees, $feed_buffers input buffers"

# Give the copies of gated registers their own gate
# A copy of a gated register would otherwise take its clock from the
# original's gate: in release 1.0 one gate of the outer ingest clocked port
# registers at (1,500, 890) um and their copies at (164, 320) um, and only
# clock buffers that the routed ECO added kept them within the port skew.
# The copies on one gate are grouped by location, at most CLONE_GATE_SINKS
# to a group within CTS_LEAF_SPAN um of half perimeter. Each group gets a
# copy of the gate at its centre, on the gate's clock, enable and test
# enable nets, so that the copies load in the same cycles as the original.
proc gate_of {inst} {
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    return ""
  }
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set gate [$driver getInst]
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
    return ""
  }
  return $gate
}

proc gate_group_fits {group} {
  global dbu
  set xs [lmap point $group {lindex $point 1}]
  set ys [lmap point $group {lindex $point 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {[llength $group] <= $::env(CLONE_GATE_SINKS) && $span <= $::env(CTS_LEAF_SPAN) * $dbu}]
}

set gate_copies 0
set gated_copies 0
set copies_by_gate [dict create]
foreach clone $clones {
  set gate [gate_of $clone]
  if {$gate eq ""} continue
  dict lappend copies_by_gate [$gate getName] $clone
  incr gated_copies
}
set gate_report {}
foreach gate_name [lsort [dict keys $copies_by_gate]] {
  set gate [$block findInst $gate_name]
  set points [lmap clone [dict get $copies_by_gate $gate_name] {concat [list $clone] [$clone getLocation]}]
  foreach group [split_points $points gate_group_fits] {
    lassign $group centre members
    incr gate_copies
    set copy [odb::dbInst_create $block [$gate getMaster] "clone_gate_$gate_copies"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "clone_gate_net_$gate_copies"]
    [$copy findITerm GCLK] connect $net
    foreach clone $members {
      set clock_pin [$clone findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    $copy setLocation [lindex $centre 0] [lindex $centre 1]
    $copy setPlacementStatus PLACED
    lassign $centre cx cy
    lappend gate_report [format "gate copy clone_gate_%d of %s at (%.1f, %.1f) um: %s" $gate_copies $gate_name \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [join [lsort [lmap clone $members {$clone getName}]] " "]]
  }
}
puts "Clone: $gated_copies copies of gated registers, $gate_copies gate copies"

# Buffer the split nets and legalize
# Gain buffering stops with EST-0104 on a placed netlist, and would rebuild
# every tree, so the plain repair buffers only the nets that need it.
global_connect
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# Repair setup on the changed nets
# The clones add loads to their originals' input nets, which repair_design
# splits with small buffers, so setup is repaired as at placement. Repair
# clones no gate here or later, so that no clock gate is copied by it.
set slack [worst_slack -corner slow -max]
if {$slack >= -$::env(REPAIR_TIMING_MAX_MISS)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning \
    -repair_tns $::env(REPAIR_TNS_PERCENT) -max_passes $::env(REPAIR_MAX_PASSES)
} else {
  puts [format "Clone: repair_timing skipped, WNS %.3f ns is beyond %.2f ns" $slack $::env(REPAIR_TIMING_MAX_MISS)]
}
detailed_placement
estimate_parasitics -placement
check_placement -verbose

# Count the buffer and inverter levels from a net to its deepest load
# A feed buffer counts as a load, since it drives another register's clones.
proc tree_depth {net} {
  set depth 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    if {[string match clone_feed_buffer_* [$inst getName]]} continue
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set depth [expr {max($depth, 1 + [tree_depth [$output getNet]])}]
  }
  return $depth
}

# Write the list of cloned registers with their loads
set file [open $reports/cloned_registers.txt w]
puts $file "Registers cloned by location at the placed stage"
puts $file [format "Span limit %.0f um, loads %d to clone for span, %d to clone for count, at most %d copies, %d loads a copy" \
  $::env(CLONE_SPAN_UM) $min_loads $max_loads $max_copies $max_loads]
puts $file [format "%d registers, %d clones" [llength $report] $cloned]
puts $file [format "%d copies of gated registers on %d gate copies" $gated_copies $gate_copies]
foreach line $gate_report {
  puts $file $line
}
set deepest 0
foreach entry $report {
  lassign $entry name pin_name count span holders
  puts $file ""
  puts $file [format "register %s (%s): %d loads over %.0f um, %d copies" $name $pin_name $count $span [llength $holders]]
  foreach holder $holders {
    lassign $holder holder_name x y names
    set depth [tree_depth [[[$block findInst $holder_name] findITerm $pin_name] getNet]]
    set deepest [expr {max($deepest, $depth)}]
    puts $file [format "  copy %s at (%.1f, %.1f) um, %d loads, %d buffer levels" $holder_name $x $y [llength $names] $depth]
    foreach load [lsort $names] {
      puts $file "    $load"
    }
  }
}
close $file
puts "Clone: wrote $reports/cloned_registers.txt, at most $deepest buffer levels from a copy to its loads"

# Report the timing change
set slack_after [worst_slack -corner slow -max]
set tns_after [total_negative_slack -corner slow -max]
puts [format "Clone: setup WNS %.3f -> %.3f ns, TNS %.1f -> %.1f ns at slow_1p08V_125C" \
  $slack_before $slack_after $tns_before $tns_after]
puts "Clone: [sta::network_leaf_instance_count] instances"

check_constraints
save_stage 5_3_clone
