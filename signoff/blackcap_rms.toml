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

# Scan is stitched in the layout; functional mode holds it off.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_in is unread and scan_out tied low in the RTL"
