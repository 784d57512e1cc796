# Hand-off views

# Each view is written in a session of its own. VIEW=abstract writes the
# abstract LEF and the netlist, VIEW=func or shift that mode's constraints
# as OpenROAD reads them, and VIEW=slow or fast that corner's SPEF and
# Liberty model in a session that holds only that corner: with both
# loaded, the fast model takes the slow clock-to-output.

source [file join [file dirname [info script]] load.tcl]
set views_dir $build_dir/views
set reports $build_dir/reports
file mkdir $views_dir $reports
set design blackcap_rms
set view $::env(VIEW)
set ::clock_tree_built 1

# Read the functional constraints and hold back the driving cells
# A driving cell on the clock port would be counted into every arc of
# the model. The SDC can be read only once, because its input delays have
# reference pins, so the driving cells are set again after the model.
set ::held_driving_cells {}
proc read_functional_sdc {} {
  global flow_dir
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {
    lappend ::held_driving_cells $args
  }
  read_sdc $flow_dir/blackcap_rms_func.sdc
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
}

# Write the abstract and the netlist
if {$view eq "abstract"} {
  read_libraries
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog -remove_cells $::env(FILL_CELLS) $views_dir/$design.v
  puts "Views: wrote $design.lef and $design.v in $views_dir"
  exit
}

# Write a mode's constraints as read
# The mode files source the sign-off tool's helper, which counts the port
# budgets from the register nearest the mean clock arrival. The written
# file names that register and needs no helper. No parasitics are read,
# so the register depends on the netlist alone.
if {$view in {func shift}} {
  read_libraries
  read_db $build_dir/final.odb
  read_sdc $flow_dir/blackcap_rms_$view.sdc
  write_sdc -no_timestamp -digits 4 $views_dir/${design}_$view.sdc
  puts "Views: wrote ${design}_$view.sdc in $views_dir"
  exit
}

# Read one corner only
set libraries [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]
set corner $view
lassign [dict get $libraries $corner] cell_library sram_suffix
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $cell_library
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}
read_db $build_dir/final.odb

# Extract the parasitics as sign-off does
# The nominal rules are scaled by the corner's spread, and cuts take the
# technology LEF's resistance.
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
write_spef $views_dir/${design}_nominal.spef
set scale [dict get {slow 1.12 fast 0.88} $corner]
set channel [open $views_dir/${design}_nominal.spef]
set text [read $channel]
close $channel
file delete $views_dir/${design}_nominal.spef
set text [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
set channel [open $views_dir/${design}_$corner.spef w]
puts -nonewline $channel $text
close $channel

# Read the parasitics back, with the SPEF's own divider
# Read with '|', the clock nets whose names hold an escaped '/' found no
# parasitics (runs/closure-third.rst).
read_spef $views_dir/${design}_$corner.spef

# Write the timing model
read_functional_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "Views: wrote ${design}_$corner.spef and ${design}_$corner.lib in $views_dir"

# Report the corner's timing with the driving cells in place
foreach arguments $::held_driving_cells {
  set_driving_cell {*}$arguments
}
set file [open $reports/final_timing_$corner.txt w]
set setup [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach channel [list stdout $file] {
  puts $channel [format "Final %s, func mode, extracted: setup WNS %.3f ns, TNS %.1f ns; hold WNS %.3f ns, TNS %.3f ns" \
    $corner $setup $setup_tns $hold $hold_tns]
}
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical_$corner.rpt
set channel [open $reports/final_electrical_$corner.rpt]
set violations [regexp -all {\(VIOLATED\)} [read $channel]]
close $channel
set file [open $reports/final_timing_$corner.txt a]
foreach channel [list stdout $file] {
  puts $channel "Final $corner: $violations slew, capacitance and fanout violations"
}
close $file
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $reports/final_setup_paths_$corner.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $reports/final_hold_paths_$corner.rpt
