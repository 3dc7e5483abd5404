{
  "top": "spmv_engine",
  "files": [
    "build/eco/source/rtl/spmv_fp_pkg.sv",
    "build/eco/source/rtl/spmv_slice_pkg.sv",
    "build/eco/source/rtl/spmv_pkg.sv",
    "build/eco/source/rtl/spmv_apb.sv",
    "build/eco/source/rtl/spmv_bf16_mul.sv",
    "build/eco/source/rtl/spmv_bist_collar.sv",
    "build/eco/source/rtl/spmv_bist_ctrl.sv",
    "build/eco/source/rtl/spmv_clock_gate.sv",
    "build/eco/source/rtl/spmv_collect.sv",
    "build/eco/source/rtl/spmv_collect_fifo.sv",
    "build/eco/source/rtl/spmv_dispatch.sv",
    "build/eco/source/rtl/spmv_engine.sv",
    "build/eco/source/rtl/spmv_engine_column.sv",
    "build/eco/source/rtl/spmv_engine_ctrl.sv",
    "build/eco/source/rtl/spmv_engine_perf.sv",
    "build/eco/source/rtl/spmv_fp32_accum.sv",
    "build/eco/source/rtl/spmv_fp32_add.sv",
    "build/eco/source/rtl/spmv_fp_add_align.sv",
    "build/eco/source/rtl/spmv_fp_add_round.sv",
    "build/eco/source/rtl/spmv_fp_lzc24.sv",
    "build/eco/source/rtl/spmv_handshake_sink.sv",
    "build/eco/source/rtl/spmv_handshake_src.sv",
    "build/eco/source/rtl/spmv_reset_sync.sv",
    "build/eco/source/rtl/spmv_row_sum.sv",
    "build/eco/source/rtl/spmv_slice.sv",
    "build/eco/source/rtl/spmv_slice_accum.sv",
    "build/eco/source/rtl/spmv_slice_align.sv",
    "build/eco/source/rtl/spmv_slice_crossbar.sv",
    "build/eco/source/rtl/spmv_slice_fetch.sv",
    "build/eco/source/rtl/spmv_slice_load.sv",
    "build/eco/source/rtl/spmv_slice_mult_array.sv",
    "build/eco/source/rtl/spmv_slice_request.sv",
    "build/eco/source/rtl/spmv_slice_result.sv",
    "build/eco/source/rtl/spmv_slice_row_issue.sv",
    "build/eco/source/rtl/spmv_slice_window.sv",
    "build/eco/source/rtl/spmv_sync.sv",
    "build/eco/source/rtl/sram_256x128.sv",
    "build/eco/source/rtl/sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "spmv_tb",
    "files": [
      "build/eco/source/tb/models/sram_trace_pkg.sv",
      "build/eco/source/tb/spmv_tb_pkg.sv",
      "build/eco/source/tb/spmv_tb_axis_rules.sv",
      "build/eco/source/tb/spmv_tb_apb_master.sv",
      "build/eco/source/tb/spmv_tb_source.sv",
      "build/eco/source/tb/spmv_tb_results.sv",
      "build/eco/source/tb/spmv_tb_loads.sv",
      "build/eco/source/tb/spmv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=numerics",
      "+test=hazards",
      "+test=short_rows",
      "+test=back_to_back",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=malformed",
      "+test=bist +sram_fault=u_slice5.u_val1",
      "+test=bist_traffic",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spmv_model.py",
  "macros": [
    "spmv_slice",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/spmv_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mult_slots_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
