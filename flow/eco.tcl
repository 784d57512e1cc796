# Routed ECO

# The stage runs twice. With ECO_STEP=extract it writes the parasitics of
# the routed database; extraction drops the router's patches, so that
# session writes no database. With ECO_STEP=repair it reads them, fixes
# what is left and routes the changes.

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage 7_2_detail_route
set block [ord::get_db_block]
set reports $build_dir/reports
set eco_dir $build_dir/eco
file mkdir $reports $eco_dir
set_propagated_clock [all_clocks]

# Spread of the nominal extraction rules at each corner, as sign-off scales it
set capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]

# Extract the parasitics and write one SPEF per corner
# Cut resistances are the technology LEF's, since the flow's wire model
# set other values in the database.
if {$::env(ECO_STEP) eq "extract"} {
  set channel [open $platform_dir/lef/sg13g2_tech.lef]
  set lef [read $channel]
  close $channel
  foreach {all name body} [regexp -all -inline -line {^LAYER (\w+)\n((?:.*\n)*?)^END \1} $lef] {
    if {[regexp -line {^\s*TYPE CUT} $body] && [regexp -line {^\s*RESISTANCE ([\d.]+) ;} $body -> ohms]} {
      [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_dir/nominal.spef
  set channel [open $eco_dir/nominal.spef]
  set text [read $channel]
  close $channel
  dict for {corner scale} $capacitance_scale {
    set channel [open $eco_dir/$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
    puts "ECO: wrote $eco_dir/$corner.spef"
  }
  file delete $eco_dir/nominal.spef
  exit
}

# Read the extracted parasitics
# The SPEF is read with its own divider. Read with '|', as before, the
# clock nets whose names hold an escaped '/' found no parasitics: on the
# routed database of r3, 1,015 drivers were left unannotated (1,961
# warnings), against 537 (22 warnings) with '/'.
foreach corner [flow_corners] {
  read_spef -corner $corner $eco_dir/$corner.spef
}

# Measure what is left
# The violation counters of the timer crash on this design, so the
# violators are counted in the report.
proc electrical_violations {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set channel [open $file]
  set count [regexp -all {\(VIOLATED\)} [read $channel]]
  close $channel
  return $count
}
# Take the antenna diodes off their nets for the repair
# The timer counts each diode as a load in the fanout check, while
# sign-off counts logic loads only (r1: worst 8 of 8 on the pair search's
# gain buffers, which the flow counted at up to 22). Repaired with the
# diodes on, the 169 nets that carry them were split by sg13g2_buf_1
# buffers sized without wire, which drove up to 0.5 pF once routed. The
# diodes go back on the same nets after the repair, so their wires stay.
set diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend diodes [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "ECO: [llength $diodes] antenna diodes taken off their nets for the repair"

set slack [worst_slack -corner slow -max]
set tns [total_negative_slack -corner slow -max]
set hold [tcl::mathfunc::min {*}[lmap corner [flow_corners] {worst_slack -corner $corner -min}]]
set hold_tns [total_negative_slack -corner fast -min]
set electrical [electrical_violations $reports/eco_electrical_before.rpt]
puts [format "ECO: before, setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns over the corners, TNS %.3f ns at fast" \
  $slack $tns $hold $hold_tns]
puts "ECO: before, $electrical slew, capacitance and fanout violations, with the diodes off their nets"

set fix_setup [expr {$slack < 0 && $slack >= -$::env(ECO_SETUP_MAX_MISS)}]
set fix_hold [expr {$hold < 0}]
# Slew and capacitance are repaired with margins, as at global route, so
# the repair runs whatever the count at no margin
set fix_electrical 1
if {$slack < -$::env(ECO_SETUP_MAX_MISS)} {
  puts [format "ECO: setup left alone, WNS %.3f ns is beyond %.2f ns" $slack $::env(ECO_SETUP_MAX_MISS)]
}

# Put the diodes back on their nets
proc reconnect_diodes {} {
  global block diodes
  set lost 0
  foreach entry $diodes {
    lassign $entry iterm name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr lost
      continue
    }
    $iterm connect $net
  }
  # A diode whose net the repair removed stays unconnected; the antenna
  # rounds after the reroute check every net again.
  puts "ECO: [expr {[llength $diodes] - $lost}] antenna diodes back on their nets, $lost left unconnected (their nets were removed)"
}

# Note each cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Global routing follows every change from here, the new clock buffers'
# nets included: started after them, as in r3's third ECO, it left two of
# them without a route (eco_port_clknet_3 and _5), and sign-off found no
# parasitics on them.
global_route -start_incremental

# Buffer the clock of each macro whose clock driver stands far off
# The tree builder's macro tree balances the macros with chains of delay
# buffers, and the last buffer may stand far from its macro: in r3 the
# middle buffer's clock pins were driven over 790 um and saw 170 ps at the
# typical corner once extracted, against the limit of 150 ps. Each macro
# whose clock pins see more than ECO_MACRO_CLOCK_SLEW ns at the typical
# corner and lie more than ECO_MACRO_CLOCK_REACH um from their driver gets
# a copy of that driver below them, fed from the driver's input net, so
# that the macro keeps its number of buffer levels. The copy counts as a
# new cell, and the driver's net is routed again.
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
set macro_clock_buffers 0
set eco_new_cells {}
set eco_rerouted_nets {}
foreach macro [find_macros * *] {
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} continue
  set net [[lindex $pins 0] getNet]
  set same 1
  foreach iterm $pins {
    if {[$iterm getNet] ne $net} {
      set same 0
    }
  }
  if {!$same} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] <= [llength $pins] + 1} continue
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$driver getBBox]
  set reach [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set slew 0.0
  foreach iterm $pins {
    set slew [expr {max($slew, [pin_slew [get_pins [$macro getName]/[[$iterm getMTerm] getName]] typ])}]
  }
  puts [format "ECO: clock of %s at %.3f ns (typ), driven by %s from %.0f um" \
    [$macro getName] $slew [$driver getName] $reach]
  if {$reach <= $::env(ECO_MACRO_CLOCK_REACH) || $slew <= $::env(ECO_MACRO_CLOCK_SLEW)} continue
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      set input [$iterm getNet]
    }
  }
  if {$input eq ""} continue
  set copy [odb::dbInst_create $block [$driver getMaster] eco_macro_clkbuf_$macro_clock_buffers]
  set copy_net [odb::dbNet_create $block eco_macro_clknet_$macro_clock_buffers]
  $copy_net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    } elseif {[$iterm isInputSignal]} {
      $iterm connect $input
    }
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $copy_net
  }
  # Below the pins, outside the macro and its halo
  set halo [expr {round($::env(MACRO_HALO) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set macro_box [$macro getBBox]
  set y [expr {[$macro_box yMin] - $halo - [[$copy getMaster] getHeight]}]
  $copy setLocation [expr {$pin_x - [[$copy getMaster] getWidth] / 2}] $y
  $copy setPlacementStatus PLACED
  puts "ECO: copy [$copy getName] placed below the clock pins of [$macro getName]"
  lappend eco_new_cells [$copy getName]
  lappend eco_rerouted_nets [$net getName]
  incr macro_clock_buffers
}
if {$macro_clock_buffers > 0} {
  global_connect
}
puts "ECO: $macro_clock_buffers macro clock buffers added"

# Clock the port registers that the tree clocks late from near their gate
# Sign-off holds every register that a data port reaches through buffers
# within 0.5 ns of the mean clock arrival. In r3's first ECO 26 of 222
# missed at slow (u_ingest_outer/port_word[10] at 3.533 ns, mean 2.890
# ns): under the outer ingest's gated clock the builder's tree ran from
# the gate at (873, 469) south to y = 223 and back north through five
# buffer levels to the port registers at y = 748. Each port register over
# the mean by more than ECO_PORT_SKEW_TARGET ns at slow is moved, with the
# other late port registers of its gated tree, to a new clock buffer at
# the centre of a group of at most CTS_CLUSTER_SIZE, fed by one trunk
# buffer from the net after the first buffer after the gate. Port registers
# are found from each data port through at most ECO_PORT_DEPTH cells.
proc is_register {master} {
  return [regexp {^sg13g2_s?dfr} $master]
}
proc port_registers {} {
  global block
  set found [dict create]
  set depth $::env(ECO_PORT_DEPTH)
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET}} continue
    if {[regexp {clk|rst_n|scan_en|scan_mode} [$bterm getName]]} continue
    set work [list $net]
    set seen [dict create]
    for {set level 0} {$level < $depth && [llength $work] > 0} {incr level} {
      set next {}
      foreach net $work {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[$inst isBlock]} continue
          if {[$bterm getIoType] eq "INPUT"} {
            # Forward from an input port to the registers' data inputs
            if {![$iterm isInputSignal]} continue
            if {[is_register $master]} {
              if {[[$iterm getMTerm] getName] eq "D"} {
                dict set found [$inst getName] $inst
              }
              continue
            }
            foreach other [$inst getITerms] {
              if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          } else {
            # Back from an output port to the registers that drive it
            if {![$iterm isOutputSignal]} continue
            if {[is_register $master]} {
              dict set found [$inst getName] $inst
              continue
            }
            foreach other [$inst getITerms] {
              if {[$other isInputSignal] && [$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set work $next
    }
  }
  return [dict values $found]
}
proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}
set port_clock_buffers 0
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set arrivals [dict create]
set sum 0.0
dict for {pin corners} [dict get $latencies trig_clk] {
  if {![dict exists $corners slow]} continue
  set sum [expr {$sum + [dict get $corners slow]}]
  dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners slow]
}
if {[dict size $arrivals] == 0} {
  stage_error "no trig_clk register latency at the slow corner"
}
set mean [expr {$sum / [dict size $arrivals] * 1e9}]
set late [dict create]
foreach inst [port_registers] {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
  set name [$inst getName]
  if {![dict exists $arrivals $name]} continue
  set arrival [expr {[dict get $arrivals $name] * 1e9}]
  if {$arrival - $mean <= $::env(ECO_PORT_SKEW_TARGET)} continue
  # Walk up the clock path to the gate; the net after its first buffer feeds the new buffer
  set driver [clock_driver $clock_iterm]
  set path {}
  while {$driver ne "" && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    lappend path $driver
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        set input $iterm
      }
    }
    if {$input eq ""} break
    set driver [clock_driver $input]
  }
  if {$driver eq "" || ![regexp {gcp} [[$driver getMaster] getName]] || [llength $path] < 3} continue
  set feed [[[lindex $path end] findITerm X] getNet]
  dict lappend late [$feed getName] [list $inst $arrival]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# Groups of at most CTS_CLUSTER_SIZE registers, so that no buffer
# drives more than the Liberty fanout limit; the feed net takes no more
# loads than that limit either
set groups {}
dict for {feed_name members} $late {
  set feed [$block findNet $feed_name]
  set loads 0
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  # The latest registers first
  set size $::env(CTS_CLUSTER_SIZE)
  set latest [lsort -real -decreasing -index 1 $members]
  set feed_groups {}
  # Each group is the latest register left and its nearest late
  # neighbours, as long as the group's half perimeter stays within
  # CTS_LEAF_SPAN, so that a group buffer's net stays short. Without that
  # bound, r3's last groups took the leftovers: eco_port_clknet_5 joined
  # six registers at (1,500, 890) um with two clones at (164, 320) um, and
  # its far pins saw 239 ps at the typical corner.
  set span [expr {$::env(CTS_LEAF_SPAN) * $dbu}]
  set left $latest
  while {[llength $left] > 0} {
    lassign [[lindex $left 0 0] getLocation] x0 y0
    set near [lsort -integer -index 1 [lmap member $left {
      lassign [[lindex $member 0] getLocation] x y
      list $member [expr {abs($x - $x0) + abs($y - $y0)}]
    }]]
    set group {}
    set rest {}
    lassign [list $x0 $x0 $y0 $y0] x_min x_max y_min y_max
    foreach entry $near {
      set member [lindex $entry 0]
      lassign [[lindex $member 0] getLocation] x y
      set x_low [expr {min($x_min, $x)}]
      set x_high [expr {max($x_max, $x)}]
      set y_low [expr {min($y_min, $y)}]
      set y_high [expr {max($y_max, $y)}]
      if {[llength $group] < $size && $x_high - $x_low + $y_high - $y_low <= $span} {
        lappend group $member
        lassign [list $x_low $x_high $y_low $y_high] x_min x_max y_min y_max
      } else {
        lappend rest $member
      }
    }
    lappend feed_groups $group
    set left [lsort -real -decreasing -index 1 $rest]
  }
  # The feed net takes one trunk buffer for each eight groups, within its
  # free fanout; the groups of the least late registers that find no room
  # stay on their tree
  set room [expr {max(0, $size - $loads) * $size}]
  if {[llength $feed_groups] > $room} {
    set dropped [lrange $feed_groups $room end]
    set count [tcl::mathop::+ 0 {*}[lmap group $dropped {llength $group}]]
    puts "ECO: $feed_name carries $loads loads; $count late port registers left on their tree"
    set feed_groups [lrange $feed_groups 0 [expr {$room - 1}]]
  }
  foreach group $feed_groups {
    lappend groups [list $feed_name $group]
  }
}
set emptied {}
# Trunk buffers: the groups of a feed net are taken in the order of their
# centre's x, eight at a time, and each eight get one trunk buffer at the
# centre of their registers. So only trunk wires leave the gated tree, and
# no trunk drives more than the fanout limit: in the first trial of the
# groups bounded by CTS_LEAF_SPAN, one trunk buffer on r3's routed
# database would have fed 13 group buffers.
proc centre_of {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    lassign [[lindex $member 0] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {round($x / [llength $members])}] [expr {round($y / [llength $members])}]]
}
set by_feed [dict create]
foreach group $groups {
  lassign $group feed_name members
  dict lappend by_feed $feed_name [list [lindex [centre_of $members] 0] $members]
}
set trunk_count 0
set group_trunks {}
dict for {feed_name entries} $by_feed {
  set feed [$block findNet $feed_name]
  set entries [lsort -integer -index 0 $entries]
  for {set first 0} {$first < [llength $entries]} {incr first $::env(CTS_CLUSTER_SIZE)} {
    set chunk [lrange $entries $first [expr {$first + $::env(CTS_CLUSTER_SIZE) - 1}]]
    set chunk_members {}
    foreach entry $chunk {
      lappend chunk_members {*}[lindex $entry 1]
    }
    set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] eco_port_trunkbuf_$trunk_count]
    set trunk_net [odb::dbNet_create $block eco_port_trunknet_$trunk_count]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $feed
    [$trunk findITerm X] connect $trunk_net
    $trunk setLocation {*}[centre_of $chunk_members]
    $trunk setPlacementStatus PLACED
    lappend eco_new_cells [$trunk getName]
    lappend eco_rerouted_nets [$feed getName]
    foreach entry $chunk {
      lappend group_trunks [list $feed_name [lindex $entry 1] $trunk_net]
    }
    puts "ECO: trunk buffer [$trunk getName] on $feed_name feeds [llength $chunk] group buffers"
    incr trunk_count
  }
}
set groups $group_trunks
foreach group $groups {
  lassign $group feed_name members feed
  set x 0.0
  set y 0.0
  foreach member $members {
    lassign [[lindex $member 0] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {round($x / [llength $members])}]
  set y [expr {round($y / [llength $members])}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] eco_port_clkbuf_$port_clock_buffers]
  set buffer_net [odb::dbNet_create $block eco_port_clknet_$port_clock_buffers]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $buffer_net
  foreach member $members {
    set clock_iterm [[lindex $member 0] findITerm CLK]
    lappend eco_rerouted_nets [[$clock_iterm getNet] getName]
    lappend emptied [$clock_iterm getNet]
    $clock_iterm disconnect
    $clock_iterm connect $buffer_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend eco_new_cells [$buffer getName]
  set worst [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
  puts [format "ECO: %d port registers up to %.3f ns (mean %.3f ns at slow) clocked by %s from a trunk buffer on %s" \
    [llength $members] $worst $mean [$buffer getName] $feed_name]
  incr port_clock_buffers
}
# A tree buffer left with no load goes, with its net
set removed 0
foreach net [lsort -unique $emptied] {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || $driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  lappend eco_rerouted_nets [$input getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
if {$port_clock_buffers > 0} {
  global_connect
}
puts "ECO: $port_clock_buffers port clock buffers added, $removed tree buffers left without load removed"
foreach name $eco_new_cells {
  dict unset before $name
}

# Save the routed database unchanged when nothing is to be fixed
if {!$fix_setup && !$fix_hold && !$fix_electrical && $macro_clock_buffers == 0 && $port_clock_buffers == 0} {
  reconnect_diodes
  puts "ECO: nothing to fix"
  save_stage 8_eco
  exit
}

# Repair on the extracted parasitics
if {$fix_electrical} {
  # The nets that repair makes have no extracted parasitics, so it sizes
  # their repeaters for no wire: in r3's first ECO an sg13g2_buf_1
  # (wire10906) was left driving 1.5 mm, 374.8 fF against its 300 fF.
  # The cells of ECO_WEAK_REPEATERS are not used for it.
  set weak [get_lib_cells $::env(ECO_WEAK_REPEATERS)]
  set_dont_use $weak
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  unset_dont_use $weak
}
if {$fix_setup} {
  repair_timing -setup -setup_margin 0.0 -skip_gate_cloning \
    -repair_tns $::env(REPAIR_TNS_PERCENT) -max_passes $::env(REPAIR_MAX_PASSES)
}
if {$fix_hold} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

reconnect_diodes

# Buffer each driver that still breaks its capacitance limit
# Sign-off counts the diodes' capacitance, which the repair above did not
# see, and repair left two pins over in r3's first ECO: a macro output,
# u_outer_bank/u_macro_3/u_macro/B_DOUT[27], at 70.7 fF against 64 fF, and
# a repeater, wire10906 (sg13g2_buf_1), driving 1.5 mm at 374.8 fF against
# 300 fF. With the diodes back on their nets, each driver pin over its
# limit gets a buffer of ECO_CAP_BUFFER at the pin, which drives the net.
# Nets that repair made have no parasitics and are not judged here.
proc capacitance_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  set pending ""
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {^\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line] && $pending ne ""} {
      lappend pins $pending
    }
    if {[regexp {^(\S+)\s*$} $line -> name]} {
      set pending $name
    } else {
      set pending ""
    }
  }
  return [lsort -unique $pins]
}
# The check runs on the slow corner's parasitics raised by
# ECO_CAP_CHECK_MARGIN, since a driver just under its limit here can be
# over it at sign-off: in r3's third ECO, u_ring_node/ring_out_data[7]
# read 0.53 pF against 600 fF, and sign-off read 601.3 fF (its 2.2 mm net
# to the west edge extracts 15% higher there). No timing is read after
# this point.
set channel [open $eco_dir/slow.spef]
set text [read $channel]
close $channel
set scale [expr {[dict get $capacitance_scale slow] * (1.0 + $::env(ECO_CAP_CHECK_MARGIN) / 100.0)}]
set channel [open $eco_dir/slow.margin.spef w]
puts -nonewline $channel [regsub {\*C_UNIT [0-9.]+ PF} $text "*C_UNIT $scale PF"]
close $channel
unset text
read_spef -corner slow $eco_dir/slow.margin.spef
file delete $eco_dir/slow.margin.spef
set cap_buffers 0
foreach name [capacitance_violators] {
  set pin [get_pins $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} continue
  set net [get_nets -of_objects $pin]
  set db_inst [sta::sta_to_db_inst [$pin instance]]
  set box [[$db_inst findITerm [get_property $pin lib_pin_name]] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $::env(ECO_CAP_BUFFER) -net $net -location $location \
    -buffer_name eco_cap_buffer_$cap_buffers -net_name eco_cap_net_$cap_buffers
  puts "ECO: buffer eco_cap_buffer_$cap_buffers at $name, over its capacitance limit"
  incr cap_buffers
}
puts "ECO: $cap_buffers drivers over their capacitance limit buffered at the pin"

# Legalize only the new and resized cells
# Every other cell is locked, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach name [lsort -unique $eco_rerouted_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: [expr {[sta::network_leaf_instance_count] - [dict size $before]}] cells added, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Route the changes and repair their antennas
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set arguments [list -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/eco_route_drc.rpt -verbose 1]
detailed_route {*}$arguments
set round 0
while {[check_antennas] && $round < $::env(ECO_ANTENNA_ROUNDS)} {
  incr round
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(GRT_ANTENNA_MARGIN)
  detailed_route {*}$arguments
}
check_antennas -report_file $reports/eco_antennas.rpt
global_connect

save_stage 8_eco
