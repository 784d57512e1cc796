# Global routing and antenna repair

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage 6_2_cts_repair
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Route signals and clocks on Metal2 to Metal5
# Metal1 serves the pins only. The adjustments derate Metal2 most, which
# carries the macro pins and crowds detailed routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_propagated_clock [all_clocks]

# Route globally
# The stage fails on any overflow that the congestion iterations leave,
# unless GRT_ALLOW_CONGESTION is set for an experiment.
pin_access
set congestion [expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/congestion.rpt -verbose {*}$congestion
estimate_parasitics -global_routing
puts [format "Global route: setup WNS %.3f ns at slow, hold WNS %.3f ns at fast" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# Repair with global-route parasitics
# Slew, capacitance and hold are repaired here; setup only when it is near.
if {$::env(GRT_REPAIR)} {
  global_route -start_incremental
  repair_design
  set slack [worst_slack -corner slow -max]
  if {$slack >= -$::env(REPAIR_TIMING_MAX_MISS)} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
      -repair_tns $::env(REPAIR_TNS_PERCENT) -max_passes $::env(REPAIR_MAX_PASSES)
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
  estimate_parasitics -global_routing
  puts [format "Global route: after repair, setup WNS %.3f ns at slow, hold WNS %.3f ns at fast" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
}

# Repair antennas with diodes
repair_antennas sg13g2_antennanp -iterations $::env(GRT_ANTENNA_ITERATIONS) \
  -ratio_margin $::env(GRT_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.rpt
global_connect

# Report the result
estimate_parasitics -global_routing
set slack [worst_slack -corner slow -max]
set tns [total_negative_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
puts [format "Global route: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns at fast" $slack $tns $hold]
puts "Global route: [sta::network_leaf_instance_count] instances"
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/grt_setup_paths.rpt

save_stage 7_1_global_route
