Mutant draw at the top level
============================

The sign-off command's mutant draw on ``spmv_engine`` (commit 20ff21a,
``signoff run signoff/spmv_engine.toml --only mutants,coverage``) passed its
bars, 27 of 30 caught in the draw over all modules and 15 of 20 in control
logic, and coverage passed on lines and branches. Eight mutants survived::

   survivor 0 (all): rtl/spmv_fp_lzc24.sv:17: bit 0 of 'byte_count[k] = 3'(7 - i)' stuck at 1
   survivor 10 (all): rtl/spmv_engine_ctrl.sv:112: the value after 'if (bist_accept)' inverted
   survivor 13 (all): rtl/spmv_fp32_accum.sv:72: u_slice0.reset_n stuck at 1 in 'out_valid <= 1'b0'
   survivor 91 (control): rtl/spmv_engine_perf.sv:72: u_perf.snapshot stuck at 1
   survivor 101 (control): rtl/spmv_dispatch.sv:209: job_start[0] stuck at 0 in run_xbuf_q
   survivor 103 (control): rtl/spmv_fp_add_align.sv:50: 'a[22:0] == 23'd0' inverted in inf_a
   survivor 106 (control): rtl/spmv_slice_fetch.sv:57: 'issue & last' stuck at 0 in take
   survivor 110 (control): rtl/spmv_dispatch.sv:264: 'stopped & ~issued_q' stuck at 1 in quiet_q

Commit 62a7e66 adds a check for each of six: cancellations to every
leading-zero count in every accumulator, Inf and NaN carried into each
accumulator, a busy slice reloaded with an x write held behind its pending
job's buffer, a PERF snapshot in the middle of the workload, a BIST start over
a run that presetn left running, and a BIST start during a multicast
descriptor write. The bench was rebuilt against the draw's own mutated design
and each of the six fails on its mutant; all 42 mutants caught before are
still caught, so 48 of 50 are caught. The full draw was not rerun after this
change.

Two survivors change no port at ROWS = 2, so no test at the ports reaches
them, and they stay listed here as weaknesses of the bench:

- 13: with the reset of an accumulator's result flag lost, only the row-0
  holding register can reload during reset, and row 0 of every row-end block
  reaches the accumulators a cycle before row 3, which overwrites it before
  any result uses it. A sweep of the rst_n time in the reset_clk run that
  put a row end in slice 0 row 0 at reset gave port traces equal to the good
  design's in every cycle.
- 106: the request stage takes at most one block every two cycles at
  ROWS = 2, so a pending job's first descriptor read that comes one cycle late
  never delays a block. The case occurred 1 to 8 times in six runs, with
  identical port traces.
