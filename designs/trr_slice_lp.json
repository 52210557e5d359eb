{
  "top": "trr_slice",
  "files": [
    "build/trr_lp/src/rtl/trr_sram_256x64.sv",
    "build/trr_lp/src/rtl/trr_clock_gate.sv",
    "build/trr_lp/src/rtl/trr_skid_buffer.sv",
    "build/trr_lp/src/rtl/trr_fifo.sv",
    "build/trr_lp/src/rtl/trr_list_reader.sv",
    "build/trr_lp/src/rtl/trr_merge.sv",
    "build/trr_lp/src/rtl/trr_vertex_fetch.sv",
    "build/trr_lp/src/rtl/trr_param_buffer.sv",
    "build/trr_lp/src/rtl/trr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "trr_tb",
    "files": [
      "build/trr_lp/src/rtl/trr_sync.sv",
      "build/trr_lp/src/rtl/trr_reset_sync.sv",
      "build/trr_lp/src/rtl/trr_top_skid.sv",
      "build/trr_lp/src/rtl/trr_top_arbiter.sv",
      "build/trr_lp/src/rtl/trr_cdc_handshake.sv",
      "build/trr_lp/src/rtl/trr_apb_regs.sv",
      "build/trr_lp/src/rtl/trr_passthru.sv",
      "build/trr_lp/src/rtl/trr_return_bus.sv",
      "build/trr_lp/src/rtl/trr_axi_read.sv",
      "build/trr_lp/src/rtl/trr_ptr_cache.sv",
      "build/trr_lp/src/rtl/trr_walker.sv",
      "build/trr_lp/src/rtl/trr.sv",
      "build/trr_lp/src/model/trr_ref_pkg.sv",
      "build/trr_lp/src/tb/trr_tb_pkg.sv",
      "build/trr_lp/src/tb/trr_tb_l2.sv",
      "build/trr_lp/src/tb/trr_tb_raster.sv",
      "build/trr_lp/src/tb/trr_tb_apb.sv",
      "build/trr_lp/src/tb/trr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
      "+test=cache",
      "+test=error_clear"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/trr_lp/src/model/trr_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trr_slice_func.sdc",
      "constraints/trr_slice_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_param_read_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
