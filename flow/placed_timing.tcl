# Placed timing in one sign-off mode

source [file join [file dirname [info script]] load.tcl]
set mode $::env(TIMING_MODE)
read_libraries
read_db $build_dir/5_2_detail_place.odb
read_sdc $flow_dir/blackcap_rms_$mode.sdc
source $platform_dir/setRC.tcl
source $flow_dir/wire_model.tcl
set_wire_model
set_routing_limits
estimate_parasitics -placement
set reports $build_dir/reports

# Report the worst paths at the slow corner and hold at the fast one
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/placed_${mode}_setup_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 50 -endpoint_path_count 1 \
  -sort_by_slack -format end > $reports/placed_${mode}_setup_endpoints.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format end > $reports/placed_${mode}_hold_endpoints.rpt
set file [open $reports/placed_${mode}_summary.txt w]
foreach channel [list stdout $file] {
  puts $channel [format "Placed %s: setup WNS %.3f ns, TNS %.3f ns at slow_1p08V_125C; hold WNS %.3f ns at fast_1p32V_m40C before the clock tree" \
    $mode [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min]]
}
close $file
