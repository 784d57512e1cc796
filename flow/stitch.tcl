# Scan chains stitched by location

# Collect the scan flip-flops of one clock
proc scan_flops_of_clock {clock} {
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Order one group as a loop that starts and ends at its west side
# The north half runs east and the south half runs back west, so both
# ends of the chain stay near the west side of its strip. Each half is
# cut into an even number of columns, and the chain runs up and down them
# in turn, so that each link joins near neighbours. Sorting a half by x
# alone, as before, made links jump across the half's height: a global
# placement of the RTL of run r3 stitched that way had 0.95 m of scan
# links, 3,776 of the 8,830 over 100 um and the longest 559 um, and the
# placer pulls flip-flops along those nets. On the same positions this
# order gives 0.18 m, 50 links over 100 um and the longest 271 um. The column width w is chosen so that w/3, the mean step
# across a column, and A/(n w), the mean step along it, are about equal
# for n flip-flops on the half's area A.
proc column_order {points west_first north} {
  if {[llength $points] == 0} {
    return {}
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set column [expr {sqrt(3.0 * $width * $height / [llength $points])}]
  set count [expr {max(2, 2 * int(round($width / (2.0 * $column))))}]
  set columns [lrepeat $count {}]
  foreach point $points {
    set index [expr {min($count - 1, int(double([lindex $point 1] - $x0) * $count / $width))}]
    if {!$west_first} {
      set index [expr {$count - 1 - $index}]
    }
    lset columns $index [concat [lindex $columns $index] [list $point]]
  }
  # The north half starts upward from the middle, the south half downward
  set ordered {}
  set upward $north
  foreach members $columns {
    set sorted [lsort -integer -index 1 [lsort -index 0 $members]]
    if {$upward} {
      set sorted [lsort -integer -increasing -index 2 $sorted]
    } else {
      set sorted [lsort -integer -decreasing -index 2 $sorted]
    }
    set ordered [concat $ordered $sorted]
    set upward [expr {!$upward}]
  }
  return $ordered
}
proc loop_order {insts} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set north {}
  set south {}
  foreach point $points {
    if {[lindex $point 2] >= $middle} {
      lappend north $point
    } else {
      lappend south $point
    }
  }
  set ordered [concat [column_order $north 1 1] [column_order $south 0 0]]
  return [lmap point $ordered {lindex $point 0}]
}

# Split the flops into chains of equal length by x position
proc split_by_x {insts count} {
  set points [lmap inst $insts {list $inst [lindex [$inst getLocation] 0]}]
  set points [lsort -integer -index 1 [lsort -index 0 $points]]
  set total [llength $points]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {($k * $total) / $count}]
    set last [expr {(($k + 1) * $total) / $count - 1}]
    lappend chains [lmap point [lrange $points $first $last] {lindex $point 0}]
  }
  return $chains
}

# Give an output pin a net, making one if it has none
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Detach a scan output port from its tie cell
proc free_output_port {bterm} {
  set old [$bterm getNet]
  if {$old eq "NULL"} return
  $bterm disconnect
  set loads 0
  set drivers {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
  }
}

# Stitch one chain from its scan input port to its scan output port
proc stitch_chain {insts index} {
  set block [ord::get_db_block]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    stage_error "scan port $index is missing"
  }
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $previous
  }
  foreach inst $insts {
    [$inst findITerm SCD] connect $previous
    set previous [net_of [$inst findITerm Q] "scan_chain${index}_[$inst getId]"]
  }
  free_output_port $out_port
  $out_port connect $previous
}

# Build every chain and write the chain list
proc stitch_scan_chains {trig_count ring_count report} {
  set trig [scan_flops_of_clock trig_clk]
  set ring [scan_flops_of_clock ring_clk]
  foreach inst $trig {
    if {[lsearch -exact $ring $inst] >= 0} {
      stage_error "scan flip-flop [$inst getName] is clocked by both clocks"
    }
  }
  set all_scan 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
      incr all_scan
    }
  }
  if {[llength $trig] + [llength $ring] != $all_scan} {
    stage_error "[expr {$all_scan - [llength $trig] - [llength $ring]}] scan flip-flops have no clock"
  }

  set chains {}
  foreach group [split_by_x $trig $trig_count] {
    lappend chains [list trig_clk [loop_order $group]]
  }
  foreach group [split_by_x $ring $ring_count] {
    lappend chains [list ring_clk [loop_order $group]]
  }

  set file [open $report w]
  set index 0
  foreach chain $chains {
    lassign $chain clock insts
    stitch_chain $insts $index
    puts [format "Scan: chain %d on %s, %d flip-flops, from %s to %s" $index $clock [llength $insts] \
      [[lindex $insts 0] getName] [[lindex $insts end] getName]]
    puts $file "chain $index $clock [llength $insts]"
    foreach inst $insts {
      puts $file "  [$inst getName]"
    }
    incr index
  }
  close $file
}
