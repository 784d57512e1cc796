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

# Keep a load on the original register
# Scan data inputs keep the stitched chain order.
proc stays_on_original {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SCD"}]
}

# Find the registers to clone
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
# so that it holds the same value in every mode. The original keeps the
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
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        if {[[$pin getNet] getSigType] in {POWER GROUND}} continue
        [$holder findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
      set net [odb::dbNet_create $block "[$root_net getName]_clone_$copy"]
      [$holder findITerm $pin_name] connect $net
      $holder setOrient [$inst getOrient]
      $holder setLocation [lindex $centre 0] [lindex $centre 1]
      $holder setPlacementStatus PLACED
      incr cloned
    }
    foreach iterm $members {
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [$holder getLocation] hx hy
    set names [lmap iterm $members {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    lset entry 4 end+1 [list [$holder getName] [expr {double($hx) / $dbu}] [expr {double($hy) / $dbu}] $names]
    incr index
  }
  lappend report $entry
}
puts "Clone: $cloned clones added, $removed buffers of the old trees removed"

# Buffer the split nets and legalize
global_connect
estimate_parasitics -placement
repair_design -buffer_gain $::env(REPAIR_BUFFER_GAIN)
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
