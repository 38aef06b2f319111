{
  "top": "tcd_top",
  "files": [
    "rtl/tcd_pkg.sv",
    "rtl/tcd_clock_gate.sv",
    "rtl/tcd_bank.sv",
    "rtl/tcd_coeff.sv",
    "rtl/tcd_survivor.sv",
    "rtl/tcd_tail.sv",
    "rtl/tcd_bm1d.sv",
    "rtl/tcd_tile.sv",
    "rtl/tcd_acs.sv",
    "rtl/tcd_bm4d.sv",
    "rtl/tcd_feeder.sv",
    "rtl/tcd_lms.sv",
    "rtl/tcd_output.sv",
    "rtl/tcd_reset_sync.sv",
    "rtl/tcd_core_reset.sv",
    "rtl/tcd_ring.sv",
    "rtl/tcd_select.sv",
    "rtl/tcd_sram.sv",
    "rtl/tcd_sync.sv",
    "rtl/tcd_top.sv",
    "rtl/tcd_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "tcd_tb",
    "files": [
      "tb/tcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 33,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +gaps=random +seed=1",
      "+case=workload +gaps=stalls +seed=2",
      "+case=coef +gaps=random +seed=3",
      "+case=window +gaps=random +seed=4",
      "+case=freeze +gaps=stalls +seed=5",
      "+case=adapt +gaps=random +seed=6",
      "+test=idle +case=coef +hold=1500 +seed=7",
      "+test=reset_traffic +case=workload +seed=8",
      "+test=reset_minimum +case=workload +seed=9",
      "+test=reset_transfer +seed=10",
      "+test=reset_window +case=drop +sweep=60 +seed=11",
      "+test=reset_coef_read +sweep=12 +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "tcd_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tcd_top/config.mk",
    "sdc": [
      "constraints/tcd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_enabled_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
