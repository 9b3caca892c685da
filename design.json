{
  "top": "wmp",
  "files": [
    "rtl/wmp_pkg.sv",
    "rtl/wmp_sync.sv",
    "rtl/wmp_reset_sync.sv",
    "rtl/wmp_reset_bridge.sv",
    "rtl/wmp_clock_gate.sv",
    "rtl/wmp_sram_256x32.sv",
    "rtl/wmp_coef_fifo.sv",
    "rtl/wmp_ring_node.sv",
    "rtl/wmp_core_config.sv",
    "rtl/wmp_input_framer.sv",
    "rtl/wmp_window_banks.sv",
    "rtl/wmp_snr_estimator.sv",
    "rtl/wmp_coef_tables.sv",
    "rtl/wmp_whitening_array.sv",
    "rtl/wmp_lag_array.sv",
    "rtl/wmp_output_stage.sv",
    "rtl/wmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.904,
      "target_ns": 11.904
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wmp_tb",
    "files": [
      "tb/wmp_tb_pkg.sv",
      "tb/wmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=m8_extreme +seed=2",
      "+test=m64_extreme +seed=3",
      "+test=dr1_beams +seed=4",
      "+test=dr11_transform +seed=5",
      "+test=dr13_framing +seed=6",
      "+test=bins +seed=7",
      "+test=stalls +seed=8",
      "+test=apply +seed=9",
      "+test=core_reset +seed=10",
      "+test=ring_reset +seed=11",
      "+test=ring_protocol +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wmp_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wmp_func.sdc"
    ]
  },
  "goal": {
    "figure": "pair_interval_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
