# Floorplan and scan check of the placed design

# Read the design and the flow's settings
set project_dir [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) $project_dir/build/flow
}
source $project_dir/flow/load.tcl
source $project_dir/flow/outline.tcl
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_2_detail_place.odb"}]
if {![file exists $db_file]} {
  puts "check_floorplan: FAIL, $db_file does not exist"
  exit 1
}
puts "check_floorplan: reading $db_file"
read_libraries
read_db $db_file
read_sdc $flow_dir/blackcap_rms_flow.sdc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}
proc pass {message} {
  puts "check_floorplan: ok   $message"
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc setting {name} {
  if {![info exists ::env($name)]} {
    fail "setting $name is not given (run through make)"
    return 0
  }
  return $::env($name)
}

# Hold the flow's settings to the floorplan targets
foreach {name expected} {CORE_UTILIZATION 52 CORE_ASPECT 4 MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5
                         SCAN_CHAINS_TRIG 8 SCAN_CHAINS_RING 1} {
  if {[setting $name] ne $expected} {
    fail "setting $name is [setting $name], the floorplan wants $expected"
  } else {
    pass "setting $name = $expected"
  }
}
set halo [setting MACRO_HALO]
if {$halo < 10} {
  fail "macro halo $halo um is under 10 um"
}

# Check the core's aspect ratio and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 4.0) > 0.08} {
  fail [format "core aspect %.3f is not 4:1" $aspect]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  # Fill cells of the finished database occupy free sites only
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}
if {$utilization < 45.0 || $utilization > 70.0} {
  fail [format "placed utilization %.1f%% lies outside 45%% to 70%%" $utilization]
} else {
  pass [format "placed utilization %.1f%% (cells %.0f um2, macros %.0f um2, %d fill cells left out)" $utilization $cell_area $macro_area $fillers]
}

# Find the macros by master and instance name
proc macro {master_pattern name_pattern} {
  set found [find_macros $master_pattern $name_pattern]
  if {[llength $found] != 1} {
    fail "expected one macro $master_pattern named $name_pattern, found [llength $found]"
    return ""
  }
  return [lindex $found 0]
}
set outer {}
foreach k {0 1 2 3} {
  lappend outer [macro RM_IHPSG13_2P_256x32_* *u_outer_bank*u_macro_$k*]
}
set inner_buffer [macro RM_IHPSG13_2P_512x16_* *u_inner_buffer*]
set middle_buffer [macro RM_IHPSG13_2P_512x16_* *u_middle_buffer*]
set table [macro RM_IHPSG13_1P_512x32_* *u_table*]
set macros [concat $outer [list $inner_buffer $middle_buffer $table]]
if {[lsearch $macros ""] >= 0} {
  puts "check_floorplan: FAIL, stopping without all macros"
  exit 1
}

# Check orientation and position of each macro
# Pins face the logic: the north-edge macros are R0 with pins south,
# the lower macro of each stack is MX with pins north.
set row_height 3.78
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set lower [expr {$inst eq [lindex $outer 1] || $inst eq [lindex $outer 3]}]
  set expected [expr {$lower ? "MX" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    fail "macro $name is [$inst getOrient], the floorplan wants $expected"
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {!$lower && [um [expr {[$core yMax] - [$box yMax]}]] > $row_height} {
    fail "macro $name is not on the north edge"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
foreach {upper lower side} [list [lindex $outer 0] [lindex $outer 1] west [lindex $outer 2] [lindex $outer 3] east] {
  set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  if {$channel < 70.0 || $channel > 90.0} {
    fail [format "the %s stack's pin channel is %.1f um, not about 80 um" $side $channel]
  } else {
    pass [format "%s stack: pin channel %.1f um" $side $channel]
  }
}
set previous [[lindex $outer 0] getBBox]
foreach inst [list $inner_buffer $middle_buffer $table [lindex $outer 2]] {
  set box [$inst getBBox]
  set gap [um [expr {[$box xMin] - [$previous xMax]}]]
  if {$gap < 40.0} {
    fail [format "gap of %.1f um west of %s, under the 50 um planned" $gap [$inst getName]]
  }
  set previous $box
}
pass "macro orientations, edges and gaps checked"

# Check the halos: no cell inside a macro's keep-out
set halo_dbu [expr {round($halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu &&
        [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies inside the $halo um halo of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell inside a $halo um macro halo"
} elseif {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie inside macro halos"
}

# Check each pin's edge and layer
proc side_of {bterm} {
  global block
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
proc expected_side {name} {
  if {[string match hit_* $name]} { return north }
  if {[string match dec_* $name]} { return south }
  return west
}
set pin_faults 0
set spans [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName], not TopMetal2"
          incr pin_faults
        }
      }
    }
    continue
  }
  set side [side_of $bterm]
  if {$side ne [expected_side $name]} {
    fail "pin $name is on the $side edge, the floorplan wants [expected_side $name]"
    incr pin_faults
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        fail "pin $name is on $layer, outside Metal2 to Metal5"
        incr pin_faults
      }
    }
  }
  if {[regexp {^hit_(inner|middle|outer)_} $name -> layer]} {
    set x [um [[$bterm getBBox] xCenter]]
    if {![dict exists $spans $layer]} {
      dict set spans $layer [list $x $x]
    }
    lassign [dict get $spans $layer] low high
    dict set spans $layer [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {$x > [um [$keep xMin]] && $x < [um [$keep xMax]]} {
        fail "pin $name lies above macro [$macro getName], not above a gap"
        incr pin_faults
      }
    }
  }
  if {[string match dec_* $name]} {
    set x [um [[$bterm getBBox] xCenter]]
    set centre [expr {[um [[$block getDieArea] xMax]] / 2.0}]
    if {abs($x - $centre) > 0.1 * $centre} {
      fail "pin $name is not at the centre of the south edge"
      incr pin_faults
    }
  }
}
foreach {west east} {inner outer outer middle} {
  if {[dict exists $spans $west] && [dict exists $spans $east] &&
      [lindex [dict get $spans $west] 1] >= [lindex [dict get $spans $east] 0]} {
    fail "hit_${west}_* pins are not west of hit_${east}_* pins"
    incr pin_faults
  }
}
if {$pin_faults == 0} {
  pass "every pin on its edge and layer; hit pins in the gaps, inner, outer, middle from west to east"
}

# Check the grid over the macros
# Each macro needs Metal5 straps across its Metal4 supply pins.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set metal5 {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal5"} {
        lappend metal5 $wire
      }
    }
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    set crossing 0
    foreach box $metal5 {
      if {[$box xMin] < [$keep xMax] && [$box xMax] > [$keep xMin] && [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} {
        incr crossing
      }
    }
    if {$crossing == 0} {
      fail "no $net_name Metal5 strap crosses [$macro getName]"
    }
  }
}
pass "Metal5 straps of VDD and VSS cross every macro"

# Trace the scan chains from scan_in to scan_out
set trig_flops [dict create]
foreach cell [all_registers -clock [get_clocks trig_clk] -cells] {
  dict set trig_flops [get_full_name $cell] 1
}
set ring_flops [dict create]
foreach cell [all_registers -clock [get_clocks ring_clk] -cells] {
  dict set ring_flops [get_full_name $cell] 1
}
set excluded {}
foreach inst [synchronizer_flops_in $block] {
  lappend excluded [$inst getName]
}
# Follow a net through buffers to its scan inputs and ports
proc scan_loads {net} {
  set inputs {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend inputs $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $inputs $ports]
}

# Trace a net back through buffers to its port
proc scan_enable_ports {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 100} {
    incr seen
    set ports [lmap b [$net getBTerms] {$b getName}]
    if {[llength $ports] > 0} {
      return [list $ports]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # Buffers and the hold repair's delay cells pass the enable unchanged
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return [list {}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list {}]
}

set chained [dict create]
set copied [dict create]
set lengths {}
set chain_faults 0
set scan_enable [[$block findBTerm scan_en] getNet]
for {set k 0} {$k < 9} {incr k} {
  set clock [expr {$k < 8 ? "trig_clk" : "ring_clk"}]
  set domain [expr {$k < 8 ? $trig_flops : $ring_flops}]
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    lassign [scan_loads $net] all_inputs ports
    if {[lsearch -exact $ports "scan_out\[$k\]"] >= 0} {
      set ended 1
      break
    }
    # A register copy from the clone stage shares its original's scan input
    # and shifts the same bit beside it; it must sit on the original's net.
    set inputs {}
    set copies {}
    foreach inst $all_inputs {
      if {[regexp {^(.*)_clone_\d+$} [$inst getName] -> original]} {
        lappend copies [list $inst $original]
      } else {
        lappend inputs $inst
      }
    }
    foreach copy $copies {
      lassign $copy inst original
      if {[lsearch -exact [lmap i $inputs {$i getName}] $original] < 0} {
        fail "chain $k: copy [$inst getName] does not share the scan input of $original"
        incr chain_faults
      } else {
        dict set copied [$inst getName] $k
      }
    }
    if {[llength $inputs] != 1} {
      if {[llength $inputs] > 1} {
        fail "chain $k forks at net [$net getName]"
        incr chain_faults
      }
      break
    }
    set next [lindex $inputs 0]
    set name [$next getName]
    if {[dict exists $chained $name]} {
      fail "flip-flop $name is in two chains or a loop"
      incr chain_faults
      break
    }
    dict set chained $name $k
    set sta_name [string map {"\\[" "[" "\\]" "]"} $name]
    if {![dict exists $domain $sta_name]} {
      fail "chain $k on $clock holds $name of another clock"
      incr chain_faults
    }
    if {[lsearch -exact $excluded $name] >= 0} {
      fail "chain $k holds the synchronizer stage $name"
      incr chain_faults
    }
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {!$ended} {
    fail "chain $k does not reach scan_out\[$k\] (after $length flip-flops)"
    incr chain_faults
  }
  lappend lengths $length
}
set scan_total 0
set missing 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    incr scan_total
    if {![dict exists $chained [$inst getName]] && ![dict exists $copied [$inst getName]]} {
      incr missing
      if {$missing <= 5} {
        fail "scan flip-flop [$inst getName] is in no chain"
      }
    }
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [lsearch -exact [lmap b [lindex [scan_enable_ports $enable] 0] {set b}] scan_en] < 0} {
      fail "scan enable of [$inst getName] does not come from scan_en"
      incr chain_faults
    }
  }
}
if {$missing > 5} {
  fail "[expr {$missing - 5}] more scan flip-flops are in no chain"
}
set trig_lengths [lrange $lengths 0 7]
if {[tcl::mathfunc::max {*}$trig_lengths] > 1.1 * [tcl::mathfunc::min {*}$trig_lengths] + 1} {
  fail "trig_clk chains are unbalanced: $trig_lengths"
  incr chain_faults
}
if {$chain_faults == 0 && $missing == 0} {
  pass "9 chains, lengths $lengths, $scan_total scan flip-flops ([dict size $copied] register copies beside their originals), [llength $excluded] synchronizer stages outside"
}

# Report
if {$failures > 0} {
  puts "check_floorplan: FAILED with $failures fault(s)"
  exit 1
}
puts "check_floorplan: PASSED"
