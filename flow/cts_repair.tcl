# Repair after the clock tree

source [file join [file dirname [info script]] load.tcl]

# Read the constraints with the tree built
# The port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
load_stage 6_1_cts
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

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
# than a few gate delays; the RTL has to close such paths.
set slack [worst_slack -corner slow -max]
if {$slack >= -$::env(REPAIR_TIMING_MAX_MISS)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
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
