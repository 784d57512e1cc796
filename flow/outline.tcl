# Core outline from the synthesized area

# Find the flops that stay out of the scan chains
# Synchronizer stages sample another domain or a reset port, so no chain
# may end on them: bc_sync stage1 and both bc_reset_sync stages.
proc synchronizer_flops {} {
  return [synchronizer_flops_in [ord::get_db_block]]
}
proc synchronizer_flops_in {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {(^|/)stage1(\$|_reg|$)} $name] || [regexp {reset[^/]*/stage2(\$|_reg|$)} $name]} {
      lappend found $inst
    }
  }
  return $found
}

# Name the scan twin of a flip-flop master, or nothing
proc scan_twin {master_name} {
  if {![regexp {^sg13g2_(dfrbpq?_[12])$} $master_name -> base]} {
    return ""
  }
  return sg13g2_s$base
}

# Estimate the standard-cell area after scan replacement in um2
proc scan_cell_area {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area [standard_cell_area]
  set excluded [synchronizer_flops]
  set added 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq "" || [lsearch -exact $excluded $inst] >= 0} continue
    set twin_master [$db findMaster $twin]
    set added [expr {$added + (double([$twin_master getWidth]) - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list $area $added]
}

# Sum the macro area in um2
proc macro_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Size the core at the starting utilization and aspect ratio
# Width and height are rounded up to whole sites and rows.
proc compute_outline {utilization aspect} {
  lassign [scan_cell_area] cells scan_added
  set macros [macro_area]
  set after_scan [expr {$cells + $scan_added}]
  set core_area [expr {($after_scan + $macros) / $utilization}]
  set height [expr {sqrt($core_area / $aspect)}]
  set width [expr {$aspect * $height}]
  set site_width 0.48
  set row_height 3.78
  set width [expr {ceil($width / $site_width) * $site_width}]
  set height [expr {ceil($height / $row_height) * $row_height}]
  puts [format "Outline: standard cells %.0f um2 + scan %.0f um2 = %.0f um2, macros %.0f um2" \
    $cells $scan_added $after_scan $macros]
  puts [format "Outline: core %.2f x %.2f um (%.3f mm2) at %.0f%% utilization, aspect %.2f" \
    $width $height [expr {$width * $height / 1e6}] [expr {100 * $utilization}] [expr {$width / $height}]]
  return [list $width $height $after_scan]
}
