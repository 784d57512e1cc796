# Detailed routing

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage 7_1_global_route
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

if {![grt::have_routes]} {
  stage_error "the database has no global routes"
}
set_propagated_clock [all_clocks]

# Count the markers in a router report
proc router_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Route signals on Metal2 to Metal5
# Metal1 serves the pins, as in global routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set arguments [list -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/route_drc.rpt -verbose 1]
detailed_route {*}$arguments
puts "Detailed route: [router_markers $reports/route_drc.rpt] markers"

# Repair the antennas that routing left
# Each round reroutes only the nets that the diodes touch.
set round 0
while {[check_antennas] && $round < $::env(DRT_ANTENNA_ROUNDS)} {
  incr round
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(GRT_ANTENNA_MARGIN)
  detailed_route {*}$arguments
  puts "Detailed route: antenna round $round, [router_markers $reports/route_drc.rpt] markers"
}
check_antennas -report_file $reports/drt_antennas.rpt
global_connect

set markers [router_markers $reports/route_drc.rpt]
set file [open $reports/route_summary.txt w]
foreach channel [list stdout $file] {
  puts $channel "Detailed route: $markers markers, $round antenna rounds"
  puts $channel "Detailed route: [sta::network_leaf_instance_count] instances"
}
close $file

save_stage 7_2_detail_route
