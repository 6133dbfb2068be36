{
  "top": "fct_top",
  "files": [
    "build/eco/rtl/fct_pkg.sv",
    "build/eco/rtl/fct_clock_gate.sv",
    "build/eco/rtl/fct_reset_sync.sv",
    "build/eco/rtl/fct_revision.sv",
    "build/eco/rtl/fct_slice.sv",
    "build/eco/rtl/fct_slice_credits.sv",
    "build/eco/rtl/fct_slice_merge.sv",
    "build/eco/rtl/fct_slice_queue.sv",
    "build/eco/rtl/fct_slice_record_fifo.sv",
    "build/eco/rtl/fct_slice_slot_control.sv",
    "build/eco/rtl/fct_slice_stamp.sv",
    "build/eco/rtl/fct_slice_station.sv",
    "build/eco/rtl/fct_slice_walk.sv",
    "build/eco/rtl/fct_sram_256x128.sv",
    "build/eco/rtl/fct_sram_256x32.sv",
    "build/eco/rtl/fct_sram_256x64.sv",
    "build/eco/rtl/fct_sync.sv",
    "build/eco/rtl/fct_top.sv",
    "build/eco/rtl/fct_top_apb.sv",
    "build/eco/rtl/fct_top_arbiter.sv",
    "build/eco/rtl/fct_top_export.sv",
    "build/eco/rtl/fct_top_ingress.sv",
    "build/eco/rtl/fct_top_record_fifo.sv",
    "build/eco/rtl/fct_top_request.sv",
    "build/eco/rtl/fct_top_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "build/eco/tb/cells/TIEHIx1_ASAP7_75t_R.sv",
      "build/eco/tb/cells/TIELOx1_ASAP7_75t_R.sv",
      "build/eco/tb/fct_ref_pkg.sv",
      "build/eco/tb/fct_stimulus_pkg.sv",
      "build/eco/tb/fct_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=short",
      "+test=backpressure",
      "+test=resets",
      "+test=apb",
      "+test=overflow",
      "+test=duplicates",
      "+test=idle",
      "+test=init",
      "+test=meetings",
      "+test=reset_window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tb/fct_ref_pkg.sv",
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
