# Blackcap-RMS sign-off configuration (flat block)

include = "signoff/blackcap_rms.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/blackcap_rms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/blackcap_rms_shift.sdc"]

# Bench runs beyond the twelve that design.json holds: scan-mode resets and
# macro enables, hits out of strip order, and the overflow case with the
# middle layer ahead (tests/cases/README.rst)
[[extra_bench]]
top = "bc_tb"
files = ["tb/bc_tb.sv"]
plusargs = ["+test=scan_mode +pace=paced", "+test=out_of_order +pace=paced", "+test=out_of_order +pace=skew_middle", "+test=overflow +pace=skew_middle"]

# Scan is stitched in the layout; functional mode holds it off.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_in is unread and scan_out tied low in the RTL"

# Clock-domain crossings (doc/plan.rst, "Clocks" and "Resets")
[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.ring_request", "u_handshake.trig_acknowledge"]
reason = "request and acknowledge of the four-phase handshake, each through two flip-flops of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_trig_reset_sync.stage2"]
to = ["u_ring_node.u_trig_state_sync.stage1"]
reason = "the ring node learns through two ring_clk flip-flops that the trigger domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.held_write", "u_handshake.held_wdata", "u_handshake.held_table", "u_handshake.held_addr"]
reason = "the request fields are held from before the request rises until the acknowledge is seen; trig_clk takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.op_rdata"]
reason = "the read data is held from before the acknowledge rises until the request falls; ring_clk takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["trig_rst_n"]
to = ["u_trig_reset_sync.stage1", "u_trig_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through two trig_clk flip-flops; scan_mode bypasses it for the tester"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through two ring_clk flip-flops; scan_mode bypasses it for the tester"

# Release 1.1 targets: power at the workload at typical at least 20% below
# release 1.0's 82.57 mW (run r10), and hold at sign-off with 10 ps to
# spare in every corner and mode (release 1.0: +0.002 ns in run r4)
[[goal]]
figure = "power_mw"
max = 66.0

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Hand-off views: the committed copies equal the ones that the build writes
[[rebuilt]]
committed = "views/blackcap_rms.lef"
built = "build/flow/views/blackcap_rms.lef"

[[rebuilt]]
committed = "views/blackcap_rms_func.sdc"
built = "build/flow/views/blackcap_rms_func.sdc"

[[rebuilt]]
committed = "views/blackcap_rms_shift.sdc"
built = "build/flow/views/blackcap_rms_shift.sdc"

[[rebuilt]]
committed = "views/blackcap_rms_slow.lib"
built = "build/flow/views/blackcap_rms_slow.lib"

[[rebuilt]]
committed = "views/blackcap_rms_fast.lib"
built = "build/flow/views/blackcap_rms_fast.lib"
