# Fill and final database

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
# Start from the ECO's database, or from another stage that FINISH_FROM names
load_stage $::env(FINISH_FROM)
puts "Finish: from $::env(FINISH_FROM)"
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Fill the rows
# Plain fill cells only: the kit's decap cells break M1.b beside some cells.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/final_grid_$net.rpt} message]} {
    stage_error "supply $net is not connected: $message"
  }
}

# Count the cells
set fill 0
set cells 0
set area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set file [open $reports/final_cells.txt w]
foreach channel [list stdout $file] {
  puts $channel [format "Final: %d standard cells, %.0f um2, %d fill cells, %d macros" \
    $cells $area $fill [llength [find_macros * *]]]
}
close $file

# Write the final database and DEF
write_db $build_dir/final.odb
write_def $build_dir/final.def
puts "Saved $build_dir/final.odb and $build_dir/final.def"
