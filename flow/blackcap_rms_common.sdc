# Blackcap-RMS constraints shared by every mode

# Check the mode
# The mode file sets blackcap_mode to func, shift or flow before it sources this file.
if {![info exists blackcap_mode] || $blackcap_mode ni {func shift flow}} {
  error "blackcap_rms_common.sdc: set blackcap_mode to func, shift or flow first"
}

# Select the mode's clock periods
# The flow mode runs ring_clk at 43.5 ns, five trig_clk periods, so that
# scan_en and scan_mode paths into the ring_clk registers keep a whole
# trig_clk period instead of the 0.1 ns that 50 ns against 8.70 ns would
# leave. That is tighter than the func mode for every ring_clk path.
if {$blackcap_mode eq "shift"} {
  set trig_period 40.0
  set ring_period 40.0
} elseif {$blackcap_mode eq "flow"} {
  set trig_period 8.70
  set ring_period 43.50
} else {
  set trig_period 8.70
  set ring_period 50.0
}

# Create the clocks
create_clock -name trig_clk -period $trig_period [get_ports trig_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate cells and nets by 5% for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test inputs in the sign-off modes
# scan_mode is static during a whole scan test, scan_en is high only while
# shifting. The flow mode leaves both free, so that repair sees the
# functional and the shift paths together and buffers both nets.
if {$blackcap_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$blackcap_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Stop when a query finds nothing
proc require {description objects} {
  if {[llength $objects] == 0} {
    error "blackcap_rms constraints: no $description found"
  }
  return $objects
}

# Name the port groups
set hit_inputs [get_ports {hit_inner_valid hit_inner_data[*] hit_middle_valid hit_middle_data[*] hit_outer_valid hit_outer_data[*]}]
set hit_outputs [get_ports {hit_inner_ready hit_middle_ready hit_outer_ready}]
set decision_outputs [get_ports {dec_valid dec_record[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set trig_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set trig_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_scan_inputs [get_ports {scan_in[8]}]
set ring_scan_outputs [get_ports {scan_out[8]}]
set test_controls [get_ports {scan_en scan_mode}]
set resets [get_ports {trig_rst_n ring_rst_n}]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set trig_outside [at_mean_arrival trig_clk]
set ring_outside [at_mean_arrival ring_clk]

# Budget the functional ports
# In shift mode every port has 40% of the 40 ns shift period outside the block.
if {$blackcap_mode eq "shift"} {
  set hit_in_max [expr {0.4 * $trig_period}]
  set hit_out_max [expr {0.4 * $trig_period}]
  set decision_max [expr {0.4 * $trig_period}]
  set ring_max [expr {0.4 * $ring_period}]
} else {
  set hit_in_max 3.9
  set hit_out_max 3.9
  set decision_max 3.5
  set ring_max 20.0
}
set_input_delay {*}$trig_outside -max $hit_in_max $hit_inputs
set_input_delay {*}$trig_outside -min 0.0 $hit_inputs
set_output_delay {*}$trig_outside -max $hit_out_max $hit_outputs
set_output_delay {*}$trig_outside -min 0.0 $hit_outputs
set_output_delay {*}$trig_outside -max $decision_max $decision_outputs
set_output_delay {*}$trig_outside -min 0.0 $decision_outputs
set_input_delay {*}$ring_outside -max $ring_max $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_max $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Budget the scan ports at 40% of their clock's period
set trig_scan_max [expr {0.4 * $trig_period}]
set ring_scan_max [expr {0.4 * $ring_period}]
set_input_delay {*}$trig_outside -max $trig_scan_max $trig_scan_inputs
set_input_delay {*}$trig_outside -min 0.0 $trig_scan_inputs
set_output_delay {*}$trig_outside -max $trig_scan_max $trig_scan_outputs
set_output_delay {*}$trig_outside -min 0.0 $trig_scan_outputs
set_input_delay {*}$ring_outside -max $ring_scan_max $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max $ring_scan_max $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_outputs

# Budget scan_en and scan_mode against trig_clk
# Both are constant in the sign-off modes. In the flow mode they only open
# the shift and bypass paths for repair, so they get no outside delay there
# and their trees of some 8,500 loads keep one trig_clk period.
if {$blackcap_mode eq "flow"} {
  set test_control_max 0.0
} else {
  set test_control_max $trig_scan_max
}
set_input_delay {*}$trig_outside -max $test_control_max $test_controls
set_input_delay {*}$trig_outside -min 0.0 $test_controls

# Bound every crossing by one trig_clk period
set crossing_bound 8.70

# Give the resets their domain's clock
set_input_delay {*}$trig_outside 0.0 [get_ports trig_rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]

# Bound the asynchronous reset assertion
# The reset ports are asynchronous to both clocks. Release is synchronized
# in bc_reset_sync, so only the assertion delay needs a bound. In shift mode
# scan_mode bypasses the synchronizers and the tester holds both resets
# high, so the same bound then covers the paths to every register.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Name the crossing endpoints
# Every bc_sync first stage samples a signal from the other clock domain.
# The bc_reset_sync first stages sample a constant and are left out.
set synchronizer_inputs [require "synchronizer inputs" \
  [get_pins -hierarchical *_sync/stage1*/D -filter "full_name !~ *reset_sync*"]]
set held_request_fields [require "held request fields" [get_cells -hierarchical u_handshake/held_*]]
set held_read_data [require "held read data" [get_pins -hierarchical u_handshake/ring_rdata*/D]]

# Bound the synchronizer inputs
# Request, acknowledge and trig reset state cross through two-flop synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# Bound the held request fields
# These are the handshake's held_write, held_table, held_addr and held_wdata
# (50 flip-flops); the pattern names the handshake so that no other register
# whose name holds "held" is taken. They are stable from before the request rises until after the acknowledge
# returns, and trig_clk copies them after the request has passed its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $held_request_fields -to [get_clocks trig_clk]
set_false_path -hold -from $held_request_fields -to [get_clocks trig_clk]

# Bound the held read data
# The trigger side holds it under the acknowledge, which ring_clk samples through its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks trig_clk] -to $held_read_data
set_false_path -hold -from [get_clocks trig_clk] -to $held_read_data
