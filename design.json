{
  "top": "cssrx",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core_rng", "period_ns": 7.692, "target_ns": 7.692},
    {"port": "clk_core_dat", "period_ns": 15.385, "target_ns": 15.385},
    {"port": "clk_adc", "period_ns": 15.625, "target_ns": 15.625},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "clk_tx", "period_ns": 15.625, "target_ns": 15.625},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_adc_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "rst_tx_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cssrx_tb",
    "files": ["tb/cssrx_tb_pkg.sv", "tb/cssrx_ahb_master.sv", "tb/cssrx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=data_mode", "+test=late_offset",
                 "+test=rate_switch +then=tight_order", "+test=wrong_order", "+test=reset_adc",
                 "+test=reset_core +then=core_reset_stream", "+test=reset_hclk +then=fabric_reset_record",
                 "+test=backpressure +then=payload_fill", "+test=fifo_overflow", "+test=ahb +then=config_write",
                 "+test=tx_bus"]
  },
  "spec": "doc/plan.rst",
  "model": "model/cssrx_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cssrx_ranging.sdc"]},
  "goal": {"figure": "bench_slot_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
