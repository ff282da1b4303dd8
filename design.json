{
  "top": "icefall_sync",
  "files": [
    "rtl/adc_fifo.sv",
    "rtl/apb_regs.sv",
    "rtl/cfo_est.sv",
    "rtl/chan_est.sv",
    "rtl/chip_buffer.sv",
    "rtl/clock_and2.sv",
    "rtl/clock_buf.sv",
    "rtl/clock_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux2.sv",
    "rtl/clock_or3.sv",
    "rtl/derotator.sv",
    "rtl/despreader.sv",
    "rtl/diff_prod.sv",
    "rtl/freq_loop.sv",
    "rtl/golay_corr.sv",
    "rtl/icefall_sync.sv",
    "rtl/power_sum.sv",
    "rtl/preamble_det.sv",
    "rtl/ram_256x32.sv",
    "rtl/ram_256x64.sv",
    "rtl/ram_32x46.sv",
    "rtl/reg_cdc.sv",
    "rtl/reset_sync.sv",
    "rtl/slide_sum.sv",
    "rtl/sym_out.sv",
    "rtl/sync_cell.sv",
    "rtl/sync_ctrl.sv",
    "rtl/timing_est.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_adc",
      "period_ns": 2.272,
      "target_ns": 2.272
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "icefall_sync_tb",
    "files": [
      "tb/icefall_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=rate_switch",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_apb",
      "+test=cfo",
      "+test=back_to_back",
      "+test=stall",
      "+test=apb",
      "+test=adc495",
      "+test=exact",
      "+test=precursor"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/icefall",
  "macros": [
    "fakeram7_256x32",
    "fakeram_32x46",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/acquire.sdc",
      "flow/constraints/common.sdc",
      "flow/constraints/functional.sdc",
      "flow/constraints/crossings.sdc"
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
