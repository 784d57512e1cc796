# Session setup shared by the flow stages

set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir $::env(FLOW_BUILD)
file mkdir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

# Stop on the first error in a sourced stage
proc stage_error {message} {
  puts "ERROR: $message"
  exit 1
}

# Liberty corners: cell library and SRAM view of each
# Synthesis to placement time the slow and the fast corner. The stages
# after placement add the typical corner (FLOW_CORNERS), where sign-off
# checks hold and clock slew as well.
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
proc flow_corners {} {
  if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
    return $::env(FLOW_CORNERS)
  }
  return {slow fast}
}

# Read the technology, the cells and the SRAMs
proc read_libraries {} {
  global platform_dir sram_dir sram_masters corner_libraries
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  set corners [flow_corners]
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $corner_libraries $corner] cell_library sram_suffix
    read_liberty -corner $corner $platform_dir/lib/$cell_library.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
    }
  }
}

# Read the flow's constraints and the wire model
proc read_constraints {} {
  global flow_dir platform_dir
  read_sdc $flow_dir/blackcap_rms_flow.sdc
  source $platform_dir/setRC.tcl
  source $flow_dir/wire_model.tcl
  if {[info exists ::env(WIRE_MODEL)] && $::env(WIRE_MODEL) eq "platform"} {
    puts "Wire model: the platform's layer values"
  } else {
    set_wire_model
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# Set the routing layers and their capacity adjustments
# Metal2 and Metal3 carry the macro pins and most local wiring, so they are
# derated most; on IHP this kept detailed routing short.
proc set_routing_limits {} {
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock $layers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# Open the database that an earlier stage saved
proc load_stage {name} {
  global build_dir
  read_libraries
  read_db $build_dir/$name.odb
  read_constraints
}

# Save this stage's database
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "Saved $build_dir/$name.odb"
}

# Find macro instances by master and instance name
proc find_macros {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![string match $master_pattern [$master getName]]} continue
    if {![string match $name_pattern [$inst getName]]} continue
    lappend found $inst
  }
  return $found
}

# Sum the placeable area of the standard cells in um2
proc standard_cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Fail on an unconstrained endpoint or an exception that covers no path
# The exception targets are the collections that the SDC names.
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    stage_error "check_setup found unconstrained endpoints or clocking faults (listed above)"
  }
  puts "Constraints: every endpoint is constrained"
  set checks [list \
    "reset assertion" [list -from $::resets] \
    "synchronizer inputs" [list -to $::synchronizer_inputs] \
    "held request fields" [list -from $::held_request_fields -to [get_clocks trig_clk]] \
    "held read data" [list -from [get_clocks trig_clk] -to $::held_read_data]]
  foreach {label arguments} $checks {
    set paths [find_timing_paths {*}$arguments -path_delay max]
    if {[llength $paths] == 0} {
      stage_error "the exception on the $label covers no path"
    }
    puts "Constraints: the exception on the $label covers [llength $paths] path(s) or more"
  }
}

# Fail on an illegal macro
# Each macro must be fixed, on the manufacturing grid, inside the core
# and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [find_macros * *]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stage_error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      stage_error "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_error "macro $name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        stage_error "macros $name and [$other getName] overlap"
      }
    }
  }
  puts "Macros: [llength $macros] fixed, on grid, inside the core, apart"
}

# Fail on an unconnected supply pin or grid
proc check_supplies {} {
  global build_dir
  set block [ord::get_db_block]
  global_connect
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        stage_error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt} message]} {
      stage_error "supply $net is not connected: $message"
    }
  }
  puts "Supplies: every supply pin is on VDD or VSS, and both grids reach every cell"
}
