{
  "top": "tcd_tile",
  "files": [
    "rtl/tcd_pkg.sv",
    "rtl/tcd_clock_gate.sv",
    "rtl/tcd_bank.sv",
    "rtl/tcd_coeff.sv",
    "rtl/tcd_survivor.sv",
    "rtl/tcd_tail.sv",
    "rtl/tcd_bm1d.sv",
    "rtl/tcd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tcd_tb",
    "files": [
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
      "rtl/tcd_window.sv",
      "tb/tcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 36,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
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
      "+test=reset_transfer +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcd_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tcd_tile/config.mk",
    "sdc": [
      "constraints/tcd_tile.func.sdc"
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
