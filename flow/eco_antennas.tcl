# Antenna rounds after the ECO
#
# The ECO's rounds stop after ECO_ANTENNA_ROUNDS, and the router's last
# round can leave a net over the limit: in build r17 the ECO's last pass
# ended with u_middle_buffer/net9217, into
# u_middle_buffer/u_macro/A_ADDR[7], at a cumulative ratio of 251 against
# 200 by check_antennas. This stage gives diodes (at GRT_ANTENNA_MARGIN)
# and routes again while check_antennas finds a violation, for at most
# FINAL_ANTENNA_ROUNDS rounds. A net left over the limit is reported and
# left to sign-off's antenna check.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
set ::clock_tree_built 1
load_stage 8_eco
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set arguments [list -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/antenna_route_drc.rpt -verbose 1]
set round 0
while {[check_antennas] > 0 && $round < $::env(FINAL_ANTENNA_ROUNDS)} {
  incr round
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(GRT_ANTENNA_MARGIN)
  detailed_route {*}$arguments
}
set left [check_antennas -report_file $reports/final_antennas.rpt]
puts "Antennas: $round rounds after the ECO, $left nets over the limit by check_antennas"
global_connect
macro_diodes_report $block $reports/final_macro_diodes.txt

save_stage 8_2_antennas
