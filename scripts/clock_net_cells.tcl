# Cells on the clock nets of a database

# Read the settings
# CLOCK_CELLS_DB is the database to list, CLOCK_CELLS_REPORT the list to
# write: one line for each buffer, inverter or clock gate that the clocks
# pass, with its cell, sorted by name so that two lists can be compared.
set project_dir [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) $project_dir/build/flow
}
source $project_dir/flow/load.tcl
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set db_file [setting CLOCK_CELLS_DB $build_dir/final.odb]
set report_file [setting CLOCK_CELLS_REPORT $build_dir/reports/clock_cells_[file rootname [file tail $db_file]].txt]
set clock_ports [setting CLOCK_CELLS_PORTS {trig_clk ring_clk}]
if {![file exists $db_file]} {
  stage_error "clock_net_cells: $db_file does not exist"
}
file delete $report_file

# Read the design
puts "Clock cells: reading $db_file"
lassign [dict get $corner_libraries typ] cell_library sram_suffix
read_liberty $platform_dir/lib/$cell_library.lib
read_db $db_file

# Follow each clock from its port through the cells that repeat or gate it
# A buffer or an inverter passes the clock on its input, the clock gate
# on its clock pin. Registers and macros end the walk.
set found {}
set queue {}
foreach port $clock_ports {
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    stage_error "clock_net_cells: the clock port $port has no net"
  }
  lappend queue $net
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} continue
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} continue
    set gate [expr {[string match *slgcp* [$cell name]] && [$pin port_name] eq "CLK"}]
    if {!$gate && ![$cell is_buffer] && ![$cell is_inverter]} continue
    set name [string map {\\ {}} [get_full_name $inst]]
    if {[dict exists $found $name]} continue
    dict set found $name [$cell name]
    foreach out [get_pins -of_objects $inst] {
      if {[get_property $out direction] eq "output" && [$out net] ne "NULL"} {
        lappend queue [$out net]
      }
    }
  }
}

# Write the sorted list and count the cells by type
set channel [open $report_file w]
set counts {}
foreach name [lsort [dict keys $found]] {
  puts $channel "$name [dict get $found $name]"
  dict incr counts [dict get $found $name]
}
close $channel
puts "Clock cells: [dict size $found] cells on the clock nets of $clock_ports, listed in $report_file"
dict for {cell count} $counts {
  puts "Clock cells: $count $cell"
}
