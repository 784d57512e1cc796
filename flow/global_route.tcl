# Global routing and antenna repair

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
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

# Count the slew, capacitance and fanout violators in a report
# The timer's violation counters crash on this design, so the report is read.
proc electrical_violators {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set channel [open $file]
  set count [regexp -all {\(VIOLATED\)} [read $channel]]
  close $channel
  return $count
}

# Report setup at the slow corner and hold at every loaded corner
proc route_timing {label file} {
  set line [format "Global route: %s, setup WNS %.3f ns, TNS %.1f ns at slow" $label \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
  foreach corner [flow_corners] {
    append line [format "; hold WNS %.3f ns at %s" [worst_slack -corner $corner -min] $corner]
  }
  append line "; [electrical_violators $file] electrical violators"
  puts $line
}
route_timing "before repair" $reports/grt_electrical_before.rpt

# Repair with global-route parasitics, then put diodes at the macros
# The wire model tracks sign-off's extraction at each corner
# (flow/wire_model.tcl), so slew, capacitance, setup and hold are repaired
# here with margins, and detailed routing starts from a met design. Hold
# is repaired at every loaded corner: slow, typical and fast. Repair
# clones no gate, as in every stage after placement.
# The macro diodes (flow/macro_diodes.tcl) come after the repair, which
# puts buffers in front of macro pins, and before any wire is routed in
# detail; the incremental global route takes their nets.
global_route -start_incremental
if {$::env(GRT_REPAIR)} {
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
  set slack [worst_slack -corner slow -max]
  if {$slack < $::env(GRT_SETUP_MARGIN) && $slack >= -$::env(REPAIR_TIMING_MAX_MISS)} {
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_gate_cloning \
      -repair_tns $::env(REPAIR_TNS_PERCENT) -max_passes $::env(REPAIR_MAX_PASSES)
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
macro_diodes_add $block
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
macro_diodes_report $block $reports/grt_macro_diodes.txt
route_timing "after repair and macro diodes" $reports/grt_electrical_after.rpt

# Repair antennas with diodes
repair_antennas sg13g2_antennanp -iterations $::env(GRT_ANTENNA_ITERATIONS) \
  -ratio_margin $::env(GRT_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.rpt
global_connect

# Estimate the global-route parasitics again
# In run r2 the estimate right after the diodes stopped with EST-0104
# (inconsistent parasitics state) when check_antennas had not run first;
# with it first the estimate passed. Should it fail, a placement estimate
# clears the state before the global-route one.
proc estimate_routed {} {
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "Global route: estimate failed ($message), estimated from placement first"
    estimate_parasitics -placement
    estimate_parasitics -global_routing
  }
}
estimate_routed

# The diodes are loads, and they add slew on the nets that they join. A
# second repair after them, in an incremental global route,
# stopped with EST-0104 in run r2, so the count with the diodes is
# reported here and left to the routed ECO.

# Report the result
set slack [worst_slack -corner slow -max]
set tns [total_negative_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
route_timing "with diodes" $reports/grt_electrical.rpt
puts "Global route: [sta::network_leaf_instance_count] instances"
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/grt_setup_paths.rpt

save_stage 7_1_global_route
