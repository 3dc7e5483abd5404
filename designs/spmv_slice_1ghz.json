{
  "top": "spmv_slice",
  "files": [
    "rtl/spmv_fp_pkg.sv",
    "rtl/spmv_slice_pkg.sv",
    "rtl/spmv_bf16_mul.sv",
    "rtl/spmv_bist_collar.sv",
    "rtl/spmv_clock_gate.sv",
    "rtl/spmv_fp32_accum.sv",
    "rtl/spmv_fp32_add.sv",
    "rtl/spmv_fp_add_align.sv",
    "rtl/spmv_fp_add_round.sv",
    "rtl/spmv_fp_lzc24.sv",
    "rtl/spmv_row_sum.sv",
    "rtl/spmv_slice.sv",
    "rtl/spmv_slice_accum.sv",
    "rtl/spmv_slice_align.sv",
    "rtl/spmv_slice_crossbar.sv",
    "rtl/spmv_slice_fetch.sv",
    "rtl/spmv_slice_load.sv",
    "rtl/spmv_slice_mult_array.sv",
    "rtl/spmv_slice_request.sv",
    "rtl/spmv_slice_result.sv",
    "rtl/spmv_slice_row_issue.sv",
    "rtl/spmv_slice_window.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spmv_tb",
    "files": [
      "rtl/spmv_pkg.sv",
      "rtl/spmv_apb.sv",
      "rtl/spmv_bist_ctrl.sv",
      "rtl/spmv_collect.sv",
      "rtl/spmv_collect_fifo.sv",
      "rtl/spmv_dispatch.sv",
      "rtl/spmv_engine.sv",
      "rtl/spmv_engine_column.sv",
      "rtl/spmv_engine_ctrl.sv",
      "rtl/spmv_engine_perf.sv",
      "rtl/spmv_handshake_sink.sv",
      "rtl/spmv_handshake_src.sv",
      "rtl/spmv_reset_sync.sv",
      "rtl/spmv_sync.sv",
      "tb/models/sram_trace_pkg.sv",
      "tb/spmv_tb_pkg.sv",
      "tb/spmv_tb_axis_rules.sv",
      "tb/spmv_tb_apb_master.sv",
      "tb/spmv_tb_source.sv",
      "tb/spmv_tb_results.sv",
      "tb/spmv_tb_loads.sv",
      "tb/spmv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/spmv_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
