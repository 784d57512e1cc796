# Repair after the clock tree

source [file join [file dirname [info script]] load.tcl]

# Read the constraints with the tree built
# The port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
load_stage 6_1_cts
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Rename the tree builder's cells and nets whose names hold a '/'
# The builder names its buffers and nets after the clock net, with the
# '/' escaped (clkbuf_0_u_ingest_outer\/gated_clk), and a clock gate that
# it clones after the gate (clone_1_u_ingest_outer/u_clock_gate/u_cell).
# Timing runs that read the hand-off netlist with its SPEF left release
# 1.0's cloned gates without parasitics, so every '/' becomes '_'.
set renamed 0
foreach {kind objects} [list Inst [$block getInsts] Net [$block getNets]] {
  foreach object $objects {
    set name [$object getName]
    if {![regexp {^(clkbuf|clknet|clone|clonenet)_} $name] || [string first / $name] < 0} continue
    set plain [string map [list "\\/" _ / _] $name]
    set unique $plain
    set suffix 0
    while {[$block find$kind $unique] ne "NULL"} {
      incr suffix
      set unique ${plain}_$suffix
    }
    $object rename $unique
    incr renamed
  }
}
puts "Repair: $renamed cells and nets of the tree builder renamed without '/'"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set cells_before [sta::network_leaf_instance_count]
puts [format "Repair: before, setup WNS %.3f ns at slow, hold WNS %.3f ns at fast" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# Repair slew, capacitance and fanout
repair_design
estimate_parasitics -placement

# Repair setup at both corners
# As at placement, repair is skipped when the worst path misses by more
# than a few gate delays; the RTL has to close such paths. Repair clones
# no gate, so that no clock gate is copied by it.
set slack [worst_slack -corner slow -max]
if {$slack >= -$::env(REPAIR_TIMING_MAX_MISS)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning \
    -repair_tns $::env(REPAIR_TNS_PERCENT) -max_passes $::env(REPAIR_MAX_PASSES) -verbose
  estimate_parasitics -placement
} else {
  puts [format "Repair: setup repair skipped, WNS %.3f ns is beyond %.2f ns" $slack $::env(REPAIR_TIMING_MAX_MISS)]
}

# Repair hold at both corners
# The SRAM inputs need delay cells; the margin covers the change from
# estimated to extracted parasitics.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
estimate_parasitics -placement

# Legalize and check
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
check_constraints

set slack [worst_slack -corner slow -max]
set tns [total_negative_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
set hold_tns [total_negative_slack -corner fast -min]
puts [format "Repair: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns, TNS %.3f ns at fast" \
  $slack $tns $hold $hold_tns]
puts "Repair: $cells_before instances before, [sta::network_leaf_instance_count] after"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format end > $reports/cts_hold_endpoints.rpt

save_stage 6_2_cts_repair
