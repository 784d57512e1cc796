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
# Buffers that repair_design added are looked through. Their instances and
# inner nets are returned too, so that the tree can be taken down. A port
# in the tree stops the search, because its net must stay.
proc tree_of {net} {
  set loads {}
  set buffers {}
  set nets {}
  set ports [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      lappend loads $iterm
      continue
    }
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    lassign [tree_of [$output getNet]] inner_loads inner_buffers inner_nets inner_ports
    lappend loads {*}$inner_loads
    lappend buffers $inst {*}$inner_buffers
    lappend nets [$output getNet] {*}$inner_nets
    incr ports $inner_ports
  }
  return [list $loads $buffers $nets $ports]
}

# Tell a register that cloning must leave alone
# Synchronizer stages would feed two flops, which the crossing rules forbid.
proc excluded_register {inst} {
  set name [$inst getName]
  return [expr {[regexp {_sync/} $name] || [$inst isDoNotTouch]}]
}

# Group load points into clusters by k-means
# The seeds are spread along x, the long side of the strip.
proc cluster_points {points count} {
  set sorted [lsort -integer -index 1 $points]
  set total [llength $sorted]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set point [lindex $sorted [expr {(2 * $k + 1) * $total / (2 * $count)}]]
    lappend centres [lrange $point 1 2]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point item x y
      set best 0
      set best_distance -1
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set moved {}
    foreach group $groups centre $centres {
      if {[llength $group] == 0} {
        lappend moved $centre
        continue
      }
      set sx 0
      set sy 0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  set result {}
  foreach group $groups centre $centres {
    if {[llength $group] > 0} {
      lappend result [list $centre [lmap point $group {lindex $point 0}]]
    }
  }
  return $result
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

# Give the clones' data input a buffer beside the original register
# Only the buffer loads the original's input net, so its other loads keep
# their timing. One buffer serves every clone of a register.
set feed_buffers 0
set feeds [dict create]
proc feed_net {inst pin} {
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
  lassign [$inst getLocation] x y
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

# Build a fanout tree by location
# The loads are split into at most eight clusters, each behind a buffer at
# its centre, until no net drives more than eight pins. A buffer that
# drives further buffers is the larger size.
set tree_buffers 0
proc buffer_loads {net pins} {
  global block
  set fanout $::env(CLONE_FANOUT)
  if {[llength $pins] <= $fanout} {
    foreach iterm $pins {
      connect_to $iterm $net
    }
    return
  }
  set points [lmap iterm $pins {concat [list $iterm] [lrange [$iterm getAvgXY] 1 2]}]
  set count [expr {min($fanout, int(ceil(double([llength $pins]) / $fanout)))}]
  foreach cluster [cluster_points $points $count] {
    lassign $cluster centre members
    if {[llength $members] == 1} {
      connect_to [lindex $members 0] $net
      continue
    }
    incr ::tree_buffers
    set size [expr {[llength $members] > $fanout ? $::env(CLONE_TRUNK_BUFFER) : $::env(CLONE_LEAF_BUFFER)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $size] "clone_tree_buffer_$::tree_buffers"]
    set inner [odb::dbNet_create $block "clone_tree_net_$::tree_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    $buffer setLocation [lindex $centre 0] [lindex $centre 1]
    $buffer setPlacementStatus PLACED
    buffer_loads $inner $members
  }
}

# Find the registers to clone
# A clone stands far from the original's input, so only registers with
# input slack to spare are cloned.
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  if {[excluded_register $inst]} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net isDoNotTouch]} continue
    lassign [tree_of $net] loads buffers nets ports
    if {$ports > 0} continue
    set movable [lmap iterm $loads {expr {[stays_on_original $iterm] ? [continue] : $iterm}}]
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
    set copies [expr {max(int(ceil(double($span) / $span_limit)), int(ceil(double($count) / $max_loads)))}]
    set copies [expr {min(max($copies, 2), $max_copies)}]
    set slack [input_slack $inst]
    if {$slack < $::env(CLONE_MIN_INPUT_SLACK)} {
      puts [format "Clone: %s left alone, %.3f ns of input slack" [$inst getName] $slack]
      continue
    }
    lappend candidates [list $inst $output $loads $buffers $nets $span $copies]
    puts [format "Clone: %s, %d loads over %.0f um, %d copies" [$inst getName] [llength $loads] [expr {double($span) / $dbu}] $copies]
  }
}
puts "Clone: [llength $candidates] registers to clone"

# Take down the old buffer trees
# Every load goes straight onto the register's net first, so that a clone
# copies the input nets that stay.
set removed 0
foreach candidate $candidates {
  lassign $candidate inst output loads buffers nets span copies
  foreach iterm $loads {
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
}

# Refresh the estimates
# Without this the estimator still holds the removed nets when the clones
# arrive, and the next estimate stops with EST-0104.
estimate_parasitics -placement

# Clone each register and split its loads by location
# A clone copies every input connection of the original, scan pins too,
# so that it holds the same value in every mode. Its data inputs come
# through a buffer beside the original, its reset and scan enable from the
# nearest net of the same buffer tree, and a tied pin gets a tie cell of
# its own. The original keeps the
# cluster nearest to it; each other cluster gets a clone at its centre.
set report {}
set cloned 0
foreach candidate $candidates {
  lassign $candidate inst output loads buffers nets span copies
  set name [$inst getName]
  set master [$inst getMaster]
  set root_net [$output getNet]
  set pin_name [[$output getMTerm] getName]

  set points {}
  set kept {}
  foreach iterm $loads {
    if {[stays_on_original $iterm]} {
      lappend kept $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set clusters [cluster_points $points $copies]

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

  set entry [list $name $pin_name [llength $loads] [expr {double($span) / $dbu}] {}]
  set copy 0
  set index 0
  foreach cluster $clusters {
    lassign $cluster centre members
    if {$index == $nearest} {
      set holder $inst
      set net $root_net
      set members [concat $kept $members]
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
          set pin_net [feed_net $inst $pin]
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
    }
    buffer_loads $net $members
    lassign [$holder getLocation] hx hy
    set names [lmap iterm $members {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    lset entry 4 end+1 [list [$holder getName] [expr {double($hx) / $dbu}] [expr {double($hy) / $dbu}] $names]
    incr index
  }
  lappend report $entry
}
puts "Clone: $cloned clones added, $removed buffers of the old trees removed, $tree_buffers buffers in the new trees, $feed_buffers input buffers"

# Buffer the split nets and legalize
# Gain buffering stops with EST-0104 on a placed netlist, and would rebuild
# every tree, so the plain repair buffers only the nets that need it.
global_connect
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# Repair setup on the changed nets
# The clones add loads to their originals' input nets, which repair_design
# splits with small buffers, so setup is repaired as at placement.
set slack [worst_slack -corner slow -max]
if {$slack >= -$::env(REPAIR_TIMING_MAX_MISS)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(REPAIR_TNS_PERCENT) -max_passes $::env(REPAIR_MAX_PASSES)
} else {
  puts [format "Clone: repair_timing skipped, WNS %.3f ns is beyond %.2f ns" $slack $::env(REPAIR_TIMING_MAX_MISS)]
}
detailed_placement
estimate_parasitics -placement
check_placement -verbose

# Write the list of cloned registers with their loads
set file [open $reports/cloned_registers.txt w]
puts $file "Registers cloned by location at the placed stage"
puts $file [format "Span limit %.0f um, loads %d to clone for span, %d to clone for count, at most %d copies" \
  $::env(CLONE_SPAN_UM) $min_loads $max_loads $max_copies]
puts $file [format "%d registers, %d clones" [llength $report] $cloned]
foreach entry $report {
  lassign $entry name pin_name count span holders
  puts $file ""
  puts $file [format "register %s (%s): %d loads over %.0f um, %d copies" $name $pin_name $count $span [llength $holders]]
  foreach holder $holders {
    lassign $holder holder_name x y names
    puts $file [format "  copy %s at (%.1f, %.1f) um, %d loads" $holder_name $x $y [llength $names]]
    foreach load [lsort $names] {
      puts $file "    $load"
    }
  }
}
close $file
puts "Clone: wrote $reports/cloned_registers.txt"

# Report the timing change
set slack_after [worst_slack -corner slow -max]
set tns_after [total_negative_slack -corner slow -max]
puts [format "Clone: setup WNS %.3f -> %.3f ns, TNS %.1f -> %.1f ns at slow_1p08V_125C" \
  $slack_before $slack_after $tns_before $tns_after]
puts "Clone: [sta::network_leaf_instance_count] instances"

check_constraints
save_stage 5_3_clone
