# Floorplan: outline, macros and rows

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/outline.tcl

# Read the synthesized netlist
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design blackcap_rms
read_constraints

# Drop the synthesis buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Give each tie cell at most eight loads
# Every flop without a reset ties its RESET_B high, so synthesis leaves a few
# tie cells with thousands of loads. Loads are grouped in name order, which
# keeps the bits of one register together.
proc split_tie_nets {limit} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq ""} continue
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
      }
    }
    set loads [lsort -index 0 $loads]
    for {set first $limit} {$first < [llength $loads]} {incr first $limit} {
      set name "[$inst getName]_split_$first"
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      foreach load [lrange $loads $first [expr {$first + $limit - 1}]] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $tie_net
      }
      incr added
    }
  }
  puts "Ties: added $added tie cells, at most $limit loads each"
}
split_tie_nets 8

# Size the die
# The outline was fixed at RTL freeze from that synthesis at the starting
# utilization and aspect ratio (doc/plan.rst, RTL freeze). DIE_WIDTH and
# DIE_HEIGHT hold it, so that a later RTL change is absorbed inside it;
# the core is the die less the margin, cut to whole rows and sites. The
# outline computed from the present synthesis is printed for comparison.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
lassign [compute_outline $utilization $::env(CORE_ASPECT)] core_width core_height cell_area
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "Outline: die fixed at %.2f x %.2f um, core margin %.2f um" $die_width $die_height $margin]
puts [format "Outline: %.1f%% starting utilization for the present synthesis" \
  [expr {100.0 * ($cell_area + [macro_area]) / ($core_width * $core_height)}]]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Align the tracks to the cell grid
# The platform's tracks miss the cells' pin grid; these pitches match it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find each macro by master and instance name
proc one_macro {master_pattern name_pattern} {
  set found [find_macros $master_pattern $name_pattern]
  if {[llength $found] != 1} {
    stage_error "expected one macro $master_pattern named $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set outer {}
foreach k {0 1 2 3} {
  lappend outer [one_macro RM_IHPSG13_2P_256x32_* *u_outer_bank*u_macro_$k*]
}
set inner_buffer [one_macro RM_IHPSG13_2P_512x16_* *u_inner_buffer*]
set middle_buffer [one_macro RM_IHPSG13_2P_512x16_* *u_middle_buffer*]
set table [one_macro RM_IHPSG13_1P_512x32_* *u_table*]
set all_macros [concat $outer [list $inner_buffer $middle_buffer $table]]
if {[llength [find_macros * *]] != [llength $all_macros]} {
  stage_error "the netlist has [llength [find_macros * *]] macros, the floorplan places [llength $all_macros]"
}

# Measure macros in um
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc macro_width {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}
proc macro_height {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

# Read the core as initialize_floorplan snapped it
set core_box [[ord::get_db_block] getCoreArea]
set core_x [expr {double([$core_box xMin]) / $dbu}]
set core_y [expr {double([$core_box yMin]) / $dbu}]
set core_top [expr {double([$core_box yMax]) / $dbu}]
set core_right [expr {double([$core_box xMax]) / $dbu}]
set core_width [expr {$core_right - $core_x}]
set core_height [expr {$core_top - $core_y}]

# Snap a coordinate down to the site and row grid
proc snap_x {x} {
  global core_x
  return [expr {$core_x + floor(($x - $core_x) / 0.48 + 1e-6) * 0.48}]
}
proc snap_y {y} {
  global core_y
  return [expr {$core_y + floor(($y - $core_y) / 3.78 + 1e-6) * 3.78}]
}

# Place one macro at its lower-left corner
proc put_macro {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-55s %-32s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

set halo $::env(MACRO_HALO)
set gap $::env(MACRO_GAP)
set channel $::env(STACK_CHANNEL)
set outer_width [macro_width [lindex $outer 0]]
set outer_height [macro_height [lindex $outer 0]]
set centre_macros [list $inner_buffer $middle_buffer $table]
set centre_width 0.0
foreach inst $centre_macros {
  set centre_width [expr {$centre_width + [macro_width $inst]}]
}

# Choose the arrangement from the cell area
if {$cell_area >= $::env(FALLBACK_CELL_AREA)} {
  # Stack the outer macros at both ends and the others in the centre
  # O0 and O2 sit on the north edge with pins south, O1 and O3 below them
  # mirrored with pins north, so that each pair faces one pin channel.
  set row_width [expr {2 * $outer_width + $centre_width + 4 * $gap}]
  set stack_height [expr {2 * $outer_height + $channel + $halo}]
  puts [format "Fit: macro row %.2f um (end stacks, centre row, 4 gaps of %.1f um, halo %.1f um) in core width %.2f um" \
    $row_width $gap $halo $core_width]
  puts [format "Fit: stack %.2f um (two macros, channel %.1f um, halo %.1f um) in core height %.2f um" \
    $stack_height $channel $halo $core_height]
  if {$row_width > $core_width} {
    stage_error [format "macro row %.2f um does not fit the core width %.2f um" $row_width $core_width]
  }
  if {$stack_height > 0.75 * $core_height} {
    stage_error [format "macro stack %.2f um leaves under a quarter of the core height %.2f um" $stack_height $core_height]
  }
  set upper_y [snap_y [expr {$core_top - $outer_height}]]
  set lower_y [snap_y [expr {$upper_y - $channel - $outer_height}]]
  set east_x [snap_x [expr {$core_right - $outer_width}]]
  put_macro [lindex $outer 0] $core_x $upper_y R0
  put_macro [lindex $outer 1] $core_x $lower_y MX
  put_macro [lindex $outer 2] $east_x $upper_y R0
  put_macro [lindex $outer 3] $east_x $lower_y MX

  # Spread the centre macros with equal gaps between the stacks
  set span_left [expr {$core_x + $outer_width}]
  set centre_gap [expr {($east_x - $span_left - $centre_width) / 4.0}]
  set x [expr {$span_left + $centre_gap}]
  foreach inst $centre_macros {
    put_macro $inst [snap_x $x] [snap_y [expr {$core_top - [macro_height $inst]}]] R0
    set x [expr {$x + [macro_width $inst] + $centre_gap}]
  }
} else {
  # Line the outer macros along the north edge, the others under O1 and O2
  set end_halo 10.0
  set row_width [expr {4 * $outer_width + 2 * $end_halo + 3 * 2 * $halo}]
  puts [format "Fit: fallback, outer row %.2f um (end halos %.1f um, halo %.1f um) in core width %.2f um" \
    $row_width $end_halo $halo $core_width]
  if {$row_width > $core_width} {
    stage_error [format "outer macro row %.2f um does not fit the core width %.2f um" $row_width $core_width]
  }
  set upper_y [snap_y [expr {$core_top - $outer_height}]]
  set step [expr {($core_width - 2 * $end_halo - $outer_width) / 3.0}]
  foreach k {0 1 2 3} {
    put_macro [lindex $outer $k] [snap_x [expr {$core_x + $end_halo + $k * $step}]] $upper_y R0
  }
  set centre_x [expr {$core_x + $core_width / 2.0}]
  set x [expr {$centre_x - ($centre_width + 2 * $gap) / 2.0}]
  foreach inst $centre_macros {
    set y [snap_y [expr {$upper_y - $channel - [macro_height $inst]}]]
    put_macro $inst [snap_x $x] $y R0
    set x [expr {$x + [macro_width $inst] + $gap}]
  }
}

check_macros

# Remove the rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

save_stage 2_1_floorplan
