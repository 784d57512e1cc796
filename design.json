{
  "top": "blackcap_rms",
  "files": [
    "rtl/bc_pkg.sv",
    "rtl/bc_sync.sv",
    "rtl/bc_reset_sync.sv",
    "rtl/bc_clock_gate.sv",
    "rtl/bc_sram_2p_512x16.sv",
    "rtl/bc_sram_2p_256x32.sv",
    "rtl/bc_sram_1p_512x32.sv",
    "rtl/bc_hit_ingest.sv",
    "rtl/bc_outer_bank.sv",
    "rtl/bc_event_ctrl.sv",
    "rtl/bc_pair_search.sv",
    "rtl/bc_seed_gen.sv",
    "rtl/bc_row_path.sv",
    "rtl/bc_bcast.sv",
    "rtl/bc_engine.sv",
    "rtl/bc_reduce.sv",
    "rtl/bc_ring_node.sv",
    "rtl/bc_cdc_handshake.sv",
    "rtl/bc_cfg_regs.sv",
    "rtl/blackcap_rms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "trig_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "trig_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bc_tb",
    "files": [
      "tb/bc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +pace=paced",
      "+test=saturated +pace=saturated",
      "+test=dr_cases +pace=paced",
      "+test=dr_cases +pace=skew_middle",
      "+test=overflow +pace=skew_inner",
      "+test=config_table +pace=paced",
      "+test=trig_reset +pace=paced",
      "+test=trig_reset +pace=random +seed=2",
      "+test=ring_reset +pace=paced",
      "+test=both_reset +pace=random +seed=3",
      "+test=random +pace=random +seed=1",
      "+test=lost_layers +pace=saturated"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/blackcap_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/blackcap_rms_func.sdc"
    ]
  },
  "goal": {
    "figure": "engine_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}