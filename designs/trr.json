{
  "top": "trr",
  "files": [
    "rtl/trr_sram_256x64.sv",
    "rtl/trr_clock_gate.sv",
    "rtl/trr_skid_buffer.sv",
    "rtl/trr_fifo.sv",
    "rtl/trr_list_reader.sv",
    "rtl/trr_merge.sv",
    "rtl/trr_vertex_fetch.sv",
    "rtl/trr_param_buffer.sv",
    "rtl/trr_slice.sv",
    "rtl/trr_sync.sv",
    "rtl/trr_reset_sync.sv",
    "rtl/trr_top_skid.sv",
    "rtl/trr_top_arbiter.sv",
    "rtl/trr_cdc_handshake.sv",
    "rtl/trr_apb_regs.sv",
    "rtl/trr_passthru.sv",
    "rtl/trr_return_bus.sv",
    "rtl/trr_axi_read.sv",
    "rtl/trr_ptr_cache.sv",
    "rtl/trr_walker.sv",
    "rtl/trr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "trr_tb",
    "files": [
      "model/trr_ref_pkg.sv",
      "tb/trr_tb_pkg.sv",
      "tb/trr_tb_l2.sv",
      "tb/trr_tb_raster.sv",
      "tb/trr_tb_apb.sv",
      "tb/trr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=lists",
      "+test=errors",
      "+test=passes",
      "+test=contention",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=cache"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/trr_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "trr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trr_func.sdc",
      "constraints/trr_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_prims_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
