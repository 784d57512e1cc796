# Power grid: Metal1 rails, TopMetal1 and TopMetal2 straps, Metal5 over the SRAMs

source [file join [file dirname [info script]] load.tcl]
load_stage 3_scan
set block [ord::get_db_block]

# Connect the cell and SRAM supply pins
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# TopMetal2 straps run to the die edge and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -spacing 2.0 -pitch 50.40 -offset 12.60
add_pdn_stripe -grid core -layer TopMetal2 -width 2.20 -spacing 2.0 -pitch 50.40 -offset 12.60 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
# The straps join the TopMetal1 straps that pass over the macros.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -spacing 2.0 -pitch 16.00 -offset 4.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check every supply pin
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    if {[$iterm getNet] eq "NULL"} {
      stage_error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $build_dir/reports/pdn_$net.rpt} message]} {
    stage_error "supply $net is not connected: $message"
  }
  puts "Grid: $net reaches every macro and row"
}

save_stage 4_pdn
