# Routed ECO

# The ECO runs in passes (flow/post.mk). Pass 1 reads the routed database
# 7_2_detail_route and pass 2 reads what pass 1 wrote, so that pass 2
# judges pass 1's new wires on their extracted parasitics. In build r16,
# with one pass, the nets that the ECO routed ran beside macro outputs:
# u_outer_bank/u_macro_2/u_macro/B_DOUT[11] gained 37 fF of coupling to
# two of them, and sign-off read 69.3 fF against 64 fF where the ECO,
# before routing them, had read it under its limit.
#
# Each pass runs twice. With ECO_STEP=extract it writes the parasitics of
# its input database; extraction drops the router's patches, so that
# session writes no database. With ECO_STEP=repair it reads them, fixes
# what is left, routes the changes and writes ECO_OUTPUT.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
set ::clock_tree_built 1
load_stage $::env(ECO_INPUT)
set block [ord::get_db_block]
set reports $build_dir/reports
set eco_dir $build_dir/eco/pass$::env(ECO_PASS)
file mkdir $reports $eco_dir
# The last pass writes 8_eco and its reports keep the names eco_*; an
# earlier pass's reports are named eco_passN_*.
if {$::env(ECO_OUTPUT) eq "8_eco"} {
  set report_prefix eco
} else {
  set report_prefix eco_pass$::env(ECO_PASS)
}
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
# The macro diodes (flow/macro_diodes.tcl) come off too: kept on, they
# took 35 nets of the layout at global route over the fanout limit of 8
# that the repair reads (clone trees among them). The extracted wire to
# each diode stays on its net; only the diode's pin, 1.1 fF, is not timed.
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
set electrical [electrical_violations $reports/${report_prefix}_electrical_before.rpt]
puts [format "ECO: before, setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns over the corners, TNS %.3f ns at fast" \
  $slack $tns $hold $hold_tns]
puts "ECO: before, $electrical slew, capacitance and fanout violations, with the diodes off their nets"

# Setup is repaired to ECO_SETUP_MARGIN: in build r13 the ECO read +0.005 ns
# after its repair, on its extraction and the new nets' estimate, and
# sign-off read -0.077 ns on the pair search's remaining flags.
set setup_margin $::env(ECO_SETUP_MARGIN)
set fix_setup [expr {$slack < $setup_margin && $slack >= -$::env(ECO_SETUP_MAX_MISS)}]
# Hold is repaired whenever it is under ECO_HOLD_MARGIN: in build r16 the
# ECO read +0.028 ns, repaired none, and sign-off read -0.003 ns at
# u_ingest_middle/wr_addr[1] to u_middle_buffer/u_macro/A_ADDR[1].
set hold_margin $::env(ECO_HOLD_MARGIN)
set fix_hold [expr {$hold < $hold_margin}]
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
  # A macro diode goes on the net of the pin that it protects, which is
  # another net where the repair put a buffer in front of that pin
  macro_diodes_reconnect $block
}

# Note each cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Global routing follows every change from here
# The tree stage clocks the macros from beside their pins and every
# register within the port skew bound, so the ECO adds no clock cell.
global_route -start_incremental
set eco_rerouted_nets {}

# Save the routed database unchanged when nothing is to be fixed
if {!$fix_setup && !$fix_hold && !$fix_electrical} {
  reconnect_diodes
  puts "ECO: nothing to fix"
  macro_diodes_report $block $reports/${report_prefix}_macro_diodes.txt
  save_stage $::env(ECO_OUTPUT)
  exit
}

# Repair on the extracted parasitics
# The nets that exist now have extracted parasitics; the ones made from
# here on are noted by their absence from this list.
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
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
# Pins are not swapped: a swap moves pins between extracted nets, whose
# parasitics then no longer match the netlist (STA-1651) and are timed
# without wire. In the first closing build of release 1.1 the ECO read
# +0.040 ns after four swaps, and sign-off -0.079 ns on a path through
# one of them (u_pair_search/_16739_, an sg13g2_nor3_2 at 1.25 ns of slew).
proc repair_setup {} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_pin_swap \
    -repair_tns $::env(REPAIR_TNS_PERCENT) -max_passes $::env(REPAIR_MAX_PASSES)
}
if {$fix_setup} {
  repair_setup
}
if {$fix_hold} {
  repair_timing -hold -hold_margin $hold_margin
}

# Time the new nets with a wire estimate
# A net that the repair made has no extracted parasitics. Each gets a wire
# capacitance of ECO_WIRE_CAP fF per um of its pins' half perimeter, scaled
# as the slow extraction is for setup and as the fast one for hold; the routed wire of release 1.0's
# nets extracts at 0.18 to 0.21 fF/um (flow/wire_model.tcl). Setup and
# hold are then read again and repaired again where they miss, for at most
# ECO_ESTIMATE_ROUNDS rounds.
proc estimate_new_nets {} {
  global block nets_before capacitance_scale
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set length 0.0
  foreach net [$block getNets] {
    if {[dict exists $nets_before [$net getName]]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set box [$net getTermBBox]
    set span [expr {double([$box dx] + [$box dy]) / $dbu}]
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    set sta_net [get_nets -of_objects [sta::find_pin [[lindex $iterms 0] getName]]]
    if {$sta_net eq ""} continue
    # set_load has no corner: setup reads the slow scale, hold the fast one
    set wire [expr {$span * $::env(ECO_WIRE_CAP) * 1e-3}]
    set_load -max [expr {$wire * [dict get $capacitance_scale slow]}] $sta_net
    set_load -min [expr {$wire * [dict get $capacitance_scale fast]}] $sta_net
    incr count
    set length [expr {$length + $span}]
  }
  puts [format "ECO: %d new nets timed with %.0f um of estimated wire" $count $length]
}
for {set round 1} {$round <= $::env(ECO_ESTIMATE_ROUNDS)} {incr round} {
  estimate_new_nets
  set slack [worst_slack -corner slow -max]
  set hold [tcl::mathfunc::min {*}[lmap corner [flow_corners] {worst_slack -corner $corner -min}]]
  puts [format "ECO: round %d, with the new nets' wire estimated, setup WNS %.3f ns at slow; hold WNS %.3f ns over the corners" \
    $round $slack $hold]
  if {$slack >= $setup_margin && $hold >= $hold_margin} break
  if {$slack < $setup_margin} {
    repair_setup
  }
  if {[tcl::mathfunc::min {*}[lmap corner [flow_corners] {worst_slack -corner $corner -min}]] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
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
  # A clock net over its limit is left to sign-off: the ECO adds no clock cell
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    puts "ECO: clock driver $name over its capacitance limit, left"
    continue
  }
  set db_inst [sta::sta_to_db_inst [$pin instance]]
  set box [[$db_inst findITerm [get_property $pin lib_pin_name]] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  # Each pass names its buffers apart: eco_cap_buffer_N in pass 1,
  # eco2_cap_buffer_N in pass 2
  set tag [expr {$::env(ECO_PASS) == 1 ? "eco" : "eco$::env(ECO_PASS)"}]
  insert_buffer -buffer_cell $::env(ECO_CAP_BUFFER) -net $net -location $location \
    -buffer_name ${tag}_cap_buffer_$cap_buffers -net_name ${tag}_cap_net_$cap_buffers
  puts "ECO: buffer ${tag}_cap_buffer_$cap_buffers at $name, over its capacitance limit"
  incr cap_buffers
}
puts "ECO: $cap_buffers drivers over their capacitance limit buffered at the pin"

# A cell that the repair put at a macro output gets its diode
# The new diodes are legalized and routed with the other new cells.
macro_diodes_add $block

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
global_route -end_incremental -congestion_report_file $reports/congestion_${report_prefix}.rpt

# Route the changes and repair their antennas
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set arguments [list -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/${report_prefix}_route_drc.rpt -verbose 1]
detailed_route {*}$arguments

# A round runs while repair_antennas finds a net within GRT_ANTENNA_MARGIN
# (%) of the limit and gives it a diode, not only while check_antennas
# finds one over it. check_antennas counts a driver's diffusion at every
# layer, and the strict antenna check only from the metal that joins it:
# in build r16 the reset net u_outer_bank/net2094 read 198.2 on Metal4 at
# u_outer_bank/occupancy[92] (its driver joined on Metal5), check_antennas
# passed it, and the strict check read 201.7.
proc antenna_diode_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}
set round 0
while {$round < $::env(ECO_ANTENNA_ROUNDS)} {
  set count [antenna_diode_count $block]
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(GRT_ANTENNA_MARGIN)
  set added [expr {[antenna_diode_count $block] - $count}]
  if {$added == 0} break
  incr round
  puts "ECO: antenna round $round, $added diodes on nets within $::env(GRT_ANTENNA_MARGIN)% of the limit"
  detailed_route {*}$arguments
}
puts "ECO: $round antenna rounds"
check_antennas -report_file $reports/${report_prefix}_antennas.rpt
global_connect
macro_diodes_report $block $reports/${report_prefix}_macro_diodes.txt

save_stage $::env(ECO_OUTPUT)
