# Hit ready path check

# Find the database
set project_dir [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) $project_dir/build/flow
}
source $project_dir/flow/load.tcl
if {[info exists ::env(READY_DB)] && $::env(READY_DB) ne ""} {
  set db_file $::env(READY_DB)
} else {
  set db_file $build_dir/5_2_detail_place.odb
}
if {![file exists $db_file]} {
  puts "check_ready_path: FAIL, $db_file does not exist"
  exit 1
}

# Read the libraries and the database
puts "check_ready_path: reading $db_file"
read_libraries
read_db $db_file

# Find the ports
set hit_inputs [get_ports -quiet {hit_inner_valid hit_inner_data[*] hit_middle_valid hit_middle_data[*]
                                  hit_outer_valid hit_outer_data[*]}]
set ready_outputs [get_ports -quiet {hit_inner_ready hit_middle_ready hit_outer_ready}]
if {[llength $hit_inputs] != 75 || [llength $ready_outputs] != 3} {
  puts "check_ready_path: FAIL, found [llength $hit_inputs] of 75 hit inputs and\
        [llength $ready_outputs] of 3 ready outputs"
  exit 1
}
puts "check_ready_path: [llength $hit_inputs] hit inputs, [llength $ready_outputs] ready outputs"

# Time the ports against one virtual clock
# The flow's constraints are not read, so that no exception in them can hide a path.
create_clock -name ready_check -period 10.0
set_input_delay 0.0 -clock ready_check $hit_inputs
set_output_delay 0.0 -clock ready_check $ready_outputs

set failures 0

# Look for paths from the hit inputs to ready
# Ready must come straight from a register, so no such path may exist.
set paths [find_timing_paths -from $hit_inputs -to $ready_outputs -path_delay max -unconstrained \
             -group_path_count 1000 -endpoint_path_count 100 -unique_paths_to_endpoint]
foreach path $paths {
  set pins [[$path path] pins]
  set start [get_full_name [lindex $pins end]]
  set end [get_full_name [$path pin]]
  puts "check_ready_path: FAIL path from $start to $end"
  incr failures
}
puts "check_ready_path: [llength $paths] paths from the hit inputs to ready"

# Trace each ready output back to its register
set register_names {}
foreach register [all_registers -cells] {
  dict set register_names [get_full_name $register] 1
}
foreach port $ready_outputs {
  set name [get_full_name $port]
  set starts [get_fanin -to $port -flat -startpoints_only]
  set registers {}
  foreach start $starts {
    set start_name [get_full_name $start]
    set is_port [llength [get_ports -quiet $start_name]]
    if {$is_port && [get_property -quiet $start direction] eq "input"} {
      puts "check_ready_path: FAIL $name depends on the input port $start_name"
      incr failures
      continue
    }
    set cell [get_cells -of_objects $start]
    if {![dict exists $register_names [get_full_name $cell]]} {
      puts "check_ready_path: FAIL $name starts at $start_name, which is not a register"
      incr failures
      continue
    }
    lappend registers "[get_full_name $cell] ([get_property $cell ref_name])"
  }
  if {[llength $registers] != 1} {
    puts "check_ready_path: FAIL $name is driven from [llength $registers] registers, not one"
    incr failures
  } else {
    puts "check_ready_path: $name comes from [lindex $registers 0]"
  }
}

# Report the verdict
if {$failures > 0} {
  puts "check_ready_path: FAIL, $failures problems"
  exit 1
}
puts "check_ready_path: PASS"
exit 0
