# Parasitics of the hand-off views

# Read the settings
# CHECK_SOURCE=netlist reads the views' netlist, as a receiver of the views
# would. CHECK_SOURCE=database reads the final database, as the views'
# Liberty models, the routed ECO and the stage report are timed. Both read
# each corner's SPEF from VIEWS_DIR.
set project_dir [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set build_dir [setting FLOW_BUILD $project_dir/build/flow]
set views_dir [setting VIEWS_DIR $build_dir/views]
set source [setting CHECK_SOURCE netlist]
set design blackcap_rms
set netlist $views_dir/$design.v
set database [setting CHECK_DB $build_dir/final.odb]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Stop when an input is missing
if {$source ni {netlist database}} {
  puts "check_view_parasitics: FAIL, CHECK_SOURCE is $source, not netlist or database"
  exit 1
}
set inputs [lmap corner [dict keys $corners] {expr {"$views_dir/${design}_$corner.spef"}}]
lappend inputs [expr {$source eq "netlist" ? $netlist : $database}]
foreach file $inputs {
  if {![file exists $file]} {
    puts "check_view_parasitics: FAIL, $file does not exist"
    exit 1
  }
}

# Read the cells of each corner
define_corners {*}[dict keys $corners]
dict for {corner names} $corners {
  lassign $names cell_library sram_suffix
  read_liberty -corner $corner $platform_dir/lib/$cell_library.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
  }
}

# Read the netlist or the database
if {$source eq "netlist"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  puts "check_view_parasitics: reading $netlist"
  read_verilog $netlist
  link_design $design
} else {
  puts "check_view_parasitics: reading $database"
  read_db $database
}

# Count the nets that carry wire and found no parasitics
# A net carries wire when it joins its driver to a load or a port. The
# timer lists the drivers whose nets the SPEF left unannotated; drivers
# without a load (dummy loads of the clock tree, unused macro outputs and
# tie outputs) carry no wire.
set failures 0
dict for {corner names} $corners {
  set spef $views_dir/${design}_$corner.spef
  puts "check_view_parasitics: reading $spef"
  read_spef -name $corner -corner $corner $spef
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  set unloaded 0
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
      continue
    }
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set listing 0
      continue
    }
    if {!$listing || ![regexp {^\s+(\S+)} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      lappend missing "the net of $name (driver not found)"
      continue
    }
    set net [$driver net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing [get_full_name $net]
    } else {
      incr unloaded
    }
  }
  set missing [lsort -unique $missing]
  puts [format "check_view_parasitics: %s, %s: %d nets that carry wire have no parasitics (%d drivers without load left out)" \
    $source $corner [llength $missing] $unloaded]
  foreach net [lrange $missing 0 19] {
    puts "check_view_parasitics: $source, $corner: no parasitics on $net"
  }
  if {[llength $missing] > 20} {
    puts "check_view_parasitics: $source, $corner: [expr {[llength $missing] - 20}] more"
  }
  if {[llength $missing] > 0} {
    incr failures
  }
}

# Report
if {$failures > 0} {
  puts "check_view_parasitics: FAILED at $failures corner(s), read from the $source"
  exit 1
}
puts "check_view_parasitics: PASSED, read from the $source: every net that carries wire has parasitics at every corner"
