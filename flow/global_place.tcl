# Global placement and scan stitching

source [file join [file dirname [info script]] load.tcl]
source $flow_dir/stitch.tcl
load_stage 4_pdn
set block [ord::get_db_block]

set_routing_limits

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
