{
  "top": "polar_tx",
  "files": [
    "build/polar_tx_small_rows/src/rtl/clock_gate.v",
    "build/polar_tx_small_rows/src/rtl/clock_mux.v",
    "build/polar_tx_small_rows/src/rtl/sync_2ff.v",
    "build/polar_tx_small_rows/src/rtl/mem_in_store.v",
    "build/polar_tx_small_rows/src/rtl/mem_delay_line.v",
    "build/polar_tx_small_rows/src/rtl/mem_capture.v",
    "build/polar_tx_small_rows/src/rtl/polar_tx_align.v",
    "build/polar_tx_small_rows/src/rtl/polar_tx_align_line.v",
    "build/polar_tx_small_rows/src/rtl/polar_tx_cap.v",
    "build/polar_tx_small_rows/src/rtl/polar_tx_clkrst.v",
    "build/polar_tx_small_rows/src/rtl/polar_tx_cordic.v",
    "build/polar_tx_small_rows/src/rtl/polar_tx_cordic_iteration.v",
    "build/polar_tx_small_rows/src/rtl/polar_tx_dsm.v",
    "build/polar_tx_small_rows/src/rtl/polar_tx_dsm_csa.v",
    "build/polar_tx_small_rows/src/rtl/polar_tx_in.v",
    "build/polar_tx_small_rows/src/rtl/polar_tx_interp.v",
    "build/polar_tx_small_rows/src/rtl/polar_tx_phase.v",
    "build/polar_tx_small_rows/src/rtl/polar_tx_regs.v",
    "build/polar_tx_small_rows/src/rtl/polar_tx_regs_shadow.v",
    "build/polar_tx_small_rows/src/rtl/polar_tx_rsmp.v",
    "build/polar_tx_small_rows/src/rtl/polar_tx_rsmp_dot.v",
    "build/polar_tx_small_rows/src/rtl/polar_tx.v"
  ],
  "inc": [
    "build/polar_tx_small_rows/src/rtl"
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
      "build/polar_tx_small_rows/src/tb/polar_tx_tb.sv"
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
  "model": "build/polar_tx_small_rows/src/model/polar_tx_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x34"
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
