# Blackcap-RMS: the specification's limits for the level blackcap_rms (flat).
# Kit, size, clocks, modes, port budgets, layers, IR drop and throughput.

kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the estimate of about 31,000 placed cells, since synthesis
# settings alone move the count by half. The synthesized netlist may hold 1.5 times it.
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Trigger clock: 115 MHz. Ring clock: 20 MHz. Scan shift: 25 MHz on both.
# Uncertainty: 50 ps hold, 0.26 ns setup, in every mode.

[[timing.clock]]
name = ["trig_clk"]
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["trig_clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Hit channels: 3.9 ns outside the block, for valid and data in and ready out.
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Decision record to the merger.
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 3.5]

# Configuration ring, on ring_clk.
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan ports: 40% of the period outside the block, in both modes.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Functional ports during scan shift: 40% of the shift period.
[[timing.port]]
name = ["hit_*", "dec_*", "ring_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port: driven by a mid-size buffer, loaded with 20 fF.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# One event every 136 cycles at 8 engines; throughput scales with the engine count.
[[goal]]
figure = "engine_cycles_per_event"
value = "bench_max_event_interval * bench_engines"
max = 1088

# The decision record leaves no later than 150 cycles after the event's last hit.
[[goal]]
figure = "bench_max_decision_latency"
max = 150

# Outline, fixed at RTL freeze: 52% starting utilization at 4:1 gives a die of
# 3,592.64 x 915.86 um (core 3,572.16 x 892.08 um, 10 um margin).
[[goal]]
figure = "die_area_um2"
max = 3290400
