{
  "top": "fct_top",
  "files": [
    "rtl/fct_pkg.sv",
    "rtl/fct_clock_gate.sv",
    "rtl/fct_reset_sync.sv",
    "rtl/fct_revision.sv",
    "rtl/fct_slice.sv",
    "rtl/fct_slice_credits.sv",
    "rtl/fct_slice_merge.sv",
    "rtl/fct_slice_queue.sv",
    "rtl/fct_slice_record_fifo.sv",
    "rtl/fct_slice_slot_control.sv",
    "rtl/fct_slice_stamp.sv",
    "rtl/fct_slice_station.sv",
    "rtl/fct_slice_walk.sv",
    "rtl/fct_sram_256x128.sv",
    "rtl/fct_sram_256x32.sv",
    "rtl/fct_sram_256x64.sv",
    "rtl/fct_sync.sv",
    "rtl/fct_top.sv",
    "rtl/fct_top_apb.sv",
    "rtl/fct_top_arbiter.sv",
    "rtl/fct_top_export.sv",
    "rtl/fct_top_ingress.sv",
    "rtl/fct_top_record_fifo.sv",
    "rtl/fct_top_request.sv",
    "rtl/fct_top_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fct_tb",
    "files": [
      "tb/cells/TIEHIx1_ASAP7_75t_R.sv",
      "tb/cells/TIELOx1_ASAP7_75t_R.sv",
      "tb/fct_ref_pkg.sv",
      "tb/fct_stimulus_pkg.sv",
      "tb/fct_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.888",
      "+test=latency +period_ns=0.888",
      "+test=short +period_ns=0.888",
      "+test=backpressure +period_ns=0.888",
      "+test=resets +period_ns=0.888",
      "+test=apb +period_ns=0.888",
      "+test=overflow +period_ns=0.888",
      "+test=duplicates +period_ns=0.888",
      "+test=idle +period_ns=0.888",
      "+test=init +period_ns=0.888",
      "+test=meetings +period_ns=0.888",
      "+test=reset_window +period_ns=0.888"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fct_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fct_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/fct_top.func.sdc",
      "constraints/fct_top.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
