# Repair, detailed placement and placed timing

source [file join [file dirname [info script]] load.tcl]
load_stage 5_1_global_place
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_routing_limits
estimate_parasitics -placement
set cells_before [sta::network_leaf_instance_count]

# Buffer the ports and repair slew, capacitance and fanout
# Gain-based buffering sizes the fanout trees; without it the trees are
# strings of the smallest buffer. OpenROAD calls the option deprecated
# but still applies it.
buffer_ports -inputs -outputs
repair_design -buffer_gain $::env(REPAIR_BUFFER_GAIN)
detailed_placement
estimate_parasitics -placement

# Repair setup at the placed stage
# Hold waits for the clock tree. Repair is skipped when the worst path misses
# by more than REPAIR_TIMING_MAX_MISS, because sizing and buffering do not
# recover that much and the search would run for hours; the report then
# shows the paths that the RTL must shorten.
set repaired_slack [worst_slack -corner slow -max]
puts [format "Placed: setup WNS %.3f ns after repair_design" $repaired_slack]
if {$repaired_slack >= -$::env(REPAIR_TIMING_MAX_MISS)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning -repair_tns 100 -max_passes 200
} else {
  puts [format "Placed: repair_timing skipped, WNS %.3f ns is beyond %.2f ns" $repaired_slack $::env(REPAIR_TIMING_MAX_MISS)]
}

# Remove the chains of rebuffer cells that repair strings on side paths
# Each chain member drives only another one or is driven by one.
proc rebuffer_chain_cells {} {
  set members {}
  foreach cell [get_cells -quiet -hierarchical *rebuffer*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set chained 0
    if {[llength $loads] == 1 && [string match *rebuffer* [get_full_name [get_cells -of_objects $loads]]]} {
      set chained 1
    }
    foreach driver $drivers {
      if {[string match *rebuffer* [get_full_name [get_cells -of_objects $driver]]]} {
        set chained 1
      }
    }
    if {$chained} {
      lappend members $cell
    }
  }
  return $members
}
set chain [rebuffer_chain_cells]
puts "Placed: [llength $chain] rebuffer cells in chains"
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
}
detailed_placement
optimize_mirroring
estimate_parasitics -placement
puts "Cells: $cells_before before repair, [sta::network_leaf_instance_count] after"

# Check the placement, the supplies and the constraints
check_placement -verbose
check_macros
check_supplies
check_constraints
save_stage 5_2_detail_place

# Report placed timing at the slow corner
set slack [worst_slack -corner slow -max]
set tns [total_negative_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/placed_setup_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 200 -format end > $reports/placed_setup_endpoints.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format end > $reports/placed_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt

# Sum the failing endpoints by unit, from start to end
set worst [dict create]
set count [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set from [lindex [split [get_full_name [get_property $path startpoint]] /] 0]
  set to [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
  set key "$from -> $to"
  set slack_ns [get_property $path slack]
  dict incr count $key
  if {![dict exists $worst $key] || $slack_ns < [dict get $worst $key]} {
    dict set worst $key $slack_ns
  }
}
set file [open $reports/placed_units.txt w]
puts $file [format "%-48s %10s %10s" "start unit -> end unit" "WNS (ns)" "endpoints"]
set ranked [lsort -real -index 1 [lmap key [dict keys $worst] {list $key [dict get $worst $key]}]]
foreach entry $ranked {
  lassign $entry key slack_ns
  puts $file [format "%-48s %10.3f %10d" $key $slack_ns [dict get $count $key]]
}
close $file

set area [standard_cell_area]
set file [open $reports/placed_summary.txt w]
foreach channel [list stdout $file] {
  puts $channel [format "Placed: %d instances, standard-cell area %.0f um2" [sta::network_leaf_instance_count] $area]
  puts $channel [format "Placed: setup WNS %.3f ns, TNS %.3f ns at slow_1p08V_125C (limit %.2f ns)" \
    $slack $tns $::env(PLACED_SLACK_LIMIT)]
  puts $channel [format "Placed: hold WNS %.3f ns at fast_1p32V_m40C, before the clock tree and hold repair" $hold]
  if {$slack < $::env(PLACED_SLACK_LIMIT)} {
    puts $channel "Placed: setup target MISSED"
  } else {
    puts $channel "Placed: setup target met"
  }
}
close $file
