# Pins by edge, from the data flow

source [file join [file dirname [info script]] load.tcl]
load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Expand a bus into its bits, most significant first
proc bits {name width} {
  set names {}
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Find the gaps between the macros on the north edge
# The hit pins use the first three gaps from the west: inner hits beside the
# inner buffer, outer hits nearest the centre, middle hits beside the middle
# buffer. The same order holds in the fallback row of outer macros.
set core [$block getCoreArea]
set spans {}
foreach inst [find_macros * *] {
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] < round(3.78 * $dbu)} {
    lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set spans [lsort -real -index 0 $spans]
if {[llength $spans] < 4} {
  stage_error "found [llength $spans] macros on the north edge, the hit pins need three gaps between them"
}
set keep 15.0
set gaps {}
for {set i 0} {$i < 3} {incr i} {
  lappend gaps [list [expr {[lindex $spans $i 1] + $keep}] [expr {[lindex $spans [expr {$i + 1}] 0] - $keep}]]
}
lassign $gaps inner_gap outer_gap middle_gap
foreach {label gap} [list inner $inner_gap outer $outer_gap middle $middle_gap] {
  lassign $gap left right
  if {$right - $left < 13.0} {
    stage_error [format "the %s hit gap is %.1f um wide, too narrow for 26 pins" $label [expr {$right - $left}]]
  }
  puts [format "Pins: hit_%s_* on the north edge between x = %.1f and %.1f um" $label $left $right]
}

# Place each hit channel above its gap
foreach {layer gap} [list inner $inner_gap outer $outer_gap middle $middle_gap] {
  lassign $gap left right
  set names [concat hit_${layer}_valid [bits hit_${layer}_data 24] hit_${layer}_ready]
  set_io_pin_constraint -region top:$left-$right -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

# Place the decision record at the centre of the south edge
set names [concat dec_valid [bits dec_record 40]]
set centre [expr {$die_width / 2.0}]
set_io_pin_constraint -region bottom:[expr {$centre - 60}]-[expr {$centre + 60}] -pin_names $names
set_io_pin_constraint -group -order -pin_names $names
puts [format "Pins: dec_* on the south edge around x = %.1f um" $centre]

# Find the free west edge under the west stack
set west_free_top $die_height
foreach inst [find_macros * *u_outer_bank*] {
  set box [$inst getBBox]
  if {[expr {double([$box xMin]) / $dbu}] < [lindex $inner_gap 0]} {
    set bottom [expr {double([$box yMin]) / $dbu - $keep}]
    if {$bottom < $west_free_top} {
      set west_free_top $bottom
    }
  }
}
set west_free_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu + 5.0}]
if {$west_free_top - $west_free_bottom < 200.0} {
  stage_error [format "the west edge under the stack is %.1f um long, too short for its pins" \
    [expr {$west_free_top - $west_free_bottom}]]
}

# Place clocks, resets, ring and scan on the west edge under the stack
# The clocks enter in the middle of that span, where the tree's trunk
# starts along the strip; the ring pins sit above them, the scan pins below.
set middle_y [expr {($west_free_top + $west_free_bottom) / 2.0}]
set clock_names {ring_clk ring_rst_n trig_clk trig_rst_n}
set ring_names [concat ring_in_valid [bits ring_in_data 8] ring_out_valid [bits ring_out_data 8]]
set scan_names [concat scan_en scan_mode [bits scan_in 9] [bits scan_out 9]]
set_io_pin_constraint -region left:[expr {$middle_y - 15}]-[expr {$middle_y + 15}] -pin_names $clock_names
set_io_pin_constraint -group -order -pin_names $clock_names
set_io_pin_constraint -region left:[expr {$middle_y + 30}]-$west_free_top -pin_names $ring_names
set_io_pin_constraint -group -order -pin_names $ring_names
set_io_pin_constraint -region left:$west_free_bottom-[expr {$middle_y - 30}] -pin_names $scan_names
set_io_pin_constraint -group -order -pin_names $scan_names
puts [format "Pins: clocks and resets on the west edge at y = %.1f um, ring above, scan below, all under %.1f um" \
  $middle_y $west_free_top]

# Check that every port has a side
set listed [concat $clock_names $ring_names $scan_names $names]
foreach layer {inner middle outer} {
  lappend listed hit_${layer}_valid hit_${layer}_ready {*}[bits hit_${layer}_data 24]
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    stage_error "port [$bterm getName] has no edge"
  }
}

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks

save_stage 2_2_pins
