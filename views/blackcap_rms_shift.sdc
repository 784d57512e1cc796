###############################################################################
# Created by write_sdc
###############################################################################
current_design blackcap_rms
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name trig_clk -period 40.0000 [get_ports {trig_clk}]
set_clock_uncertainty -setup 0.2600 trig_clk
set_clock_uncertainty -hold 0.0500 trig_clk
set_propagated_clock [get_clocks {trig_clk}]
create_clock -name ring_clk -period 40.0000 [get_ports {ring_clk}]
set_clock_uncertainty -setup 0.2600 ring_clk
set_clock_uncertainty -hold 0.0500 ring_clk
set_propagated_clock [get_clocks {ring_clk}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[0]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[10]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[11]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[12]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[13]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[14]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[15]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[16]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[17]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[18]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[19]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[1]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[20]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[21]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[22]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[23]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[2]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[3]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[4]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[5]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[6]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[7]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[8]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[9]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_valid}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_valid}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[0]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[10]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[11]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[12]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[13]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[14]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[15]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[16]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[17]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[18]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[19]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[1]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[20]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[21]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[22]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[23]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[2]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[3]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[4]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[5]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[6]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[7]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[8]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[9]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_valid}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_valid}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[0]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[10]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[11]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[12]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[13]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[14]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[15]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[16]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[17]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[18]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[19]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[1]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[20]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[21]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[22]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[23]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[2]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[3]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[4]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[5]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[6]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[7]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[8]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[9]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_valid}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_valid}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_data[0]}]
set_input_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_data[1]}]
set_input_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_data[2]}]
set_input_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_data[3]}]
set_input_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_data[4]}]
set_input_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_data[5]}]
set_input_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_data[6]}]
set_input_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_data[7]}]
set_input_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_valid}]
set_input_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_in_valid}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_en}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_mode}]
set_input_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_mode}]
set_input_delay 0.0000 -clock [get_clocks {trig_clk}] -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {trig_rst_n}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[0]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[0]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[10]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[10]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[11]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[11]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[12]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[12]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[13]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[13]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[14]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[14]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[15]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[15]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[16]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[16]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[17]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[17]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[18]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[18]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[19]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[19]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[1]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[1]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[20]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[20]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[21]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[21]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[22]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[22]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[23]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[23]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[24]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[24]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[25]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[25]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[26]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[26]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[27]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[27]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[28]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[28]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[29]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[29]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[2]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[2]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[30]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[30]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[31]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[31]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[32]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[32]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[33]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[33]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[34]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[34]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[35]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[35]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[36]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[36]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[37]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[37]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[38]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[38]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[39]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[39]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[3]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[3]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[4]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[4]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[5]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[5]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[6]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[6]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[7]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[7]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[8]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[8]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[9]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_record[9]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_valid}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {dec_valid}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_ready}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_inner_ready}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_ready}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_middle_ready}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_ready}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {hit_outer_ready}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_data[0]}]
set_output_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_data[1]}]
set_output_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_data[2]}]
set_output_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_data[3]}]
set_output_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_data[4]}]
set_output_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_data[5]}]
set_output_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_data[6]}]
set_output_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_data[7]}]
set_output_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_valid}]
set_output_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {ring_out_valid}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {trig_clk}] -min -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 16.0000 -clock [get_clocks {trig_clk}] -max -add_delay -reference_pin [get_pins {u_outer_bank/occupancy[508]$_DFF_PN0_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 16.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_handshake/acknowledge_low_cycles[1]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[8]}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_handshake/held_addr[0]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[10]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[11]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[12]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[13]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[14]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[15]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[1]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[2]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[3]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[4]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[5]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[6]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[7]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[8]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[9]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_table$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[0]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[10]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[11]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[12]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[13]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[14]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[15]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[16]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[17]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[18]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[19]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[1]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[20]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[21]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[22]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[23]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[24]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[25]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[26]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[27]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[28]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[29]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[2]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[30]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[31]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[3]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[4]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[5]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[6]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[7]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[8]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[9]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_write$_DFFE_PP_}]]\
    -to [get_clocks {trig_clk}] 8.7000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {trig_clk}]\
    -to [list [get_pins {u_handshake/ring_rdata[0]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[10]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[11]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[12]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[13]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[14]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[15]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[16]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[17]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[18]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[19]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[1]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[20]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[21]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[22]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[23]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[24]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[25]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[26]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[27]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[28]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[29]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[2]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[30]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[31]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[3]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[4]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[5]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[6]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[7]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[8]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[9]$_DFFE_PP_/D}]] 8.7000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {ring_rst_n}]\
           [get_ports {trig_rst_n}]] 8.7000
set_max_delay -ignore_clock_latency\
    -to [list [get_pins {u_handshake/u_acknowledge_sync/stage1$_DFF_PN1_/D}]\
           [get_pins {u_handshake/u_request_sync/stage1$_DFF_PN0_/D}]\
           [get_pins {u_ring_node/u_trig_state_sync/stage1$_DFF_PN1_/D}]] 8.7000
set_false_path -hold\
    -from [list [get_cells {u_handshake/held_addr[0]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[10]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[11]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[12]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[13]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[14]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[15]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[1]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[2]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[3]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[4]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[5]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[6]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[7]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[8]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_addr[9]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_table$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[0]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[10]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[11]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[12]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[13]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[14]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[15]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[16]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[17]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[18]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[19]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[1]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[20]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[21]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[22]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[23]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[24]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[25]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[26]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[27]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[28]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[29]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[2]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[30]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[31]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[3]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[4]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[5]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[6]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[7]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[8]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_wdata[9]$_DFFE_PP_}]\
           [get_cells {u_handshake/held_write$_DFFE_PP_}]]\
    -to [get_clocks {trig_clk}]
set_false_path -hold\
    -from [get_clocks {trig_clk}]\
    -to [list [get_pins {u_handshake/ring_rdata[0]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[10]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[11]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[12]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[13]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[14]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[15]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[16]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[17]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[18]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[19]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[1]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[20]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[21]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[22]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[23]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[24]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[25]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[26]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[27]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[28]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[29]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[2]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[30]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[31]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[3]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[4]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[5]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[6]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[7]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[8]$_DFFE_PP_/D}]\
           [get_pins {u_handshake/ring_rdata[9]$_DFFE_PP_/D}]]
set_false_path -hold\
    -from [list [get_ports {ring_rst_n}]\
           [get_ports {trig_rst_n}]]
set_false_path -hold\
    -to [list [get_pins {u_handshake/u_acknowledge_sync/stage1$_DFF_PN1_/D}]\
           [get_pins {u_handshake/u_request_sync/stage1$_DFF_PN0_/D}]\
           [get_pins {u_ring_node/u_trig_state_sync/stage1$_DFF_PN1_/D}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [get_ports {dec_valid}]
set_load -pin_load 0.0200 [get_ports {hit_inner_ready}]
set_load -pin_load 0.0200 [get_ports {hit_middle_ready}]
set_load -pin_load 0.0200 [get_ports {hit_outer_ready}]
set_load -pin_load 0.0200 [get_ports {ring_out_valid}]
set_load -pin_load 0.0200 [get_ports {dec_record[39]}]
set_load -pin_load 0.0200 [get_ports {dec_record[38]}]
set_load -pin_load 0.0200 [get_ports {dec_record[37]}]
set_load -pin_load 0.0200 [get_ports {dec_record[36]}]
set_load -pin_load 0.0200 [get_ports {dec_record[35]}]
set_load -pin_load 0.0200 [get_ports {dec_record[34]}]
set_load -pin_load 0.0200 [get_ports {dec_record[33]}]
set_load -pin_load 0.0200 [get_ports {dec_record[32]}]
set_load -pin_load 0.0200 [get_ports {dec_record[31]}]
set_load -pin_load 0.0200 [get_ports {dec_record[30]}]
set_load -pin_load 0.0200 [get_ports {dec_record[29]}]
set_load -pin_load 0.0200 [get_ports {dec_record[28]}]
set_load -pin_load 0.0200 [get_ports {dec_record[27]}]
set_load -pin_load 0.0200 [get_ports {dec_record[26]}]
set_load -pin_load 0.0200 [get_ports {dec_record[25]}]
set_load -pin_load 0.0200 [get_ports {dec_record[24]}]
set_load -pin_load 0.0200 [get_ports {dec_record[23]}]
set_load -pin_load 0.0200 [get_ports {dec_record[22]}]
set_load -pin_load 0.0200 [get_ports {dec_record[21]}]
set_load -pin_load 0.0200 [get_ports {dec_record[20]}]
set_load -pin_load 0.0200 [get_ports {dec_record[19]}]
set_load -pin_load 0.0200 [get_ports {dec_record[18]}]
set_load -pin_load 0.0200 [get_ports {dec_record[17]}]
set_load -pin_load 0.0200 [get_ports {dec_record[16]}]
set_load -pin_load 0.0200 [get_ports {dec_record[15]}]
set_load -pin_load 0.0200 [get_ports {dec_record[14]}]
set_load -pin_load 0.0200 [get_ports {dec_record[13]}]
set_load -pin_load 0.0200 [get_ports {dec_record[12]}]
set_load -pin_load 0.0200 [get_ports {dec_record[11]}]
set_load -pin_load 0.0200 [get_ports {dec_record[10]}]
set_load -pin_load 0.0200 [get_ports {dec_record[9]}]
set_load -pin_load 0.0200 [get_ports {dec_record[8]}]
set_load -pin_load 0.0200 [get_ports {dec_record[7]}]
set_load -pin_load 0.0200 [get_ports {dec_record[6]}]
set_load -pin_load 0.0200 [get_ports {dec_record[5]}]
set_load -pin_load 0.0200 [get_ports {dec_record[4]}]
set_load -pin_load 0.0200 [get_ports {dec_record[3]}]
set_load -pin_load 0.0200 [get_ports {dec_record[2]}]
set_load -pin_load 0.0200 [get_ports {dec_record[1]}]
set_load -pin_load 0.0200 [get_ports {dec_record[0]}]
set_load -pin_load 0.0200 [get_ports {ring_out_data[7]}]
set_load -pin_load 0.0200 [get_ports {ring_out_data[6]}]
set_load -pin_load 0.0200 [get_ports {ring_out_data[5]}]
set_load -pin_load 0.0200 [get_ports {ring_out_data[4]}]
set_load -pin_load 0.0200 [get_ports {ring_out_data[3]}]
set_load -pin_load 0.0200 [get_ports {ring_out_data[2]}]
set_load -pin_load 0.0200 [get_ports {ring_out_data[1]}]
set_load -pin_load 0.0200 [get_ports {ring_out_data[0]}]
set_load -pin_load 0.0200 [get_ports {scan_out[8]}]
set_load -pin_load 0.0200 [get_ports {scan_out[7]}]
set_load -pin_load 0.0200 [get_ports {scan_out[6]}]
set_load -pin_load 0.0200 [get_ports {scan_out[5]}]
set_load -pin_load 0.0200 [get_ports {scan_out[4]}]
set_load -pin_load 0.0200 [get_ports {scan_out[3]}]
set_load -pin_load 0.0200 [get_ports {scan_out[2]}]
set_load -pin_load 0.0200 [get_ports {scan_out[1]}]
set_load -pin_load 0.0200 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {trig_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {trig_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_inner_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_middle_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hit_outer_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {scan_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
set_max_fanout 8.0000 [current_design]
