{
  "top": "polar_tx",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sync_2ff.v",
    "rtl/mem_in_store.v",
    "rtl/mem_delay_line.v",
    "rtl/mem_capture.v",
    "rtl/polar_tx_align.v",
    "rtl/polar_tx_align_line.v",
    "rtl/polar_tx_cap.v",
    "rtl/polar_tx_clkrst.v",
    "rtl/polar_tx_cordic.v",
    "rtl/polar_tx_cordic_iteration.v",
    "rtl/polar_tx_dsm.v",
    "rtl/polar_tx_dsm_csa.v",
    "rtl/polar_tx_in.v",
    "rtl/polar_tx_interp.v",
    "rtl/polar_tx_phase.v",
    "rtl/polar_tx_regs.v",
    "rtl/polar_tx_regs_shadow.v",
    "rtl/polar_tx_rsmp.v",
    "rtl/polar_tx_rsmp_dot.v",
    "rtl/polar_tx.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_tx",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "aclk",
      "period_ns": 1.8084,
      "target_ns": 1.8084
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "tx_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "polar_tx_tb",
    "files": [
      "tb/polar_tx_tb.sv"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_tx",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=divider_phase",
      "+test=capture",
      "+test=delays",
      "+test=envelope",
      "+test=store_flow",
      "+test=axi_errors",
      "+test=tx_toggle",
      "+test=scan_clock"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/polar_tx_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/polar_tx.cfg.tcl",
    "sdc": [
      "constraints/polar_tx_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
