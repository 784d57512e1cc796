# Global placement and scan stitching

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/stitch.tcl
load_stage 4_pdn
set block [ord::get_db_block]

set_routing_limits

# Keep logic out of the channel between two stacked macros
# Both macros of a stack face the channel with their pins. Their nets leave
# it only along Metal3 and Metal5 to the east or west, since Metal2 and
# Metal4 cannot cross the macros; cells placed in the channel filled those
# tracks and global routing overflowed over the macros (3,720 overflows).
# A soft blockage keeps the placer out and lets repair buffers in.
proc block_stack_channels {} {
  set block [ord::get_db_block]
  set macros [find_macros * *]
  set count 0
  foreach upper $macros {
    set upper_box [$upper getBBox]
    foreach lower $macros {
      if {$lower eq $upper} continue
      set lower_box [$lower getBBox]
      if {[$lower_box xMin] != [$upper_box xMin] || [$lower_box xMax] != [$upper_box xMax]} continue
      if {[$lower_box yMax] >= [$upper_box yMin]} continue
      set blockage [odb::dbBlockage_create $block [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]]
      $blockage setSoft
      puts "Channel: soft blockage between [$lower getName] and [$upper getName]"
      incr count
    }
  }
  if {$count == 0} {
    puts "Channel: no stacked macros"
  }
}
block_stack_channels

# Place globally with the chains open
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Stitch the chains by location, then place again
stitch_scan_chains $::env(SCAN_CHAINS_TRIG) $::env(SCAN_CHAINS_RING) $build_dir/reports/scan_chains.txt
global_placement -incremental -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Legalize, so that CI can check the floorplan on this database
detailed_placement
check_placement -verbose

# Fail on an illegal macro, an unconnected supply, an unconstrained endpoint
# or an exception without a path
check_macros
check_supplies
estimate_parasitics -placement
check_constraints

save_stage 5_1_global_place
