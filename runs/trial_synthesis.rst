Trial synthesis and the choice of ROWS
======================================

The slice was synthesized at the SS corner (RVT and LVT, 1,111 ps) from
commit 07a8a60 with ROWS set to 2, 3 and 4, using the flow's own synthesis
step (``make synth-slice``). Runs at ROWS = 3 and 4 used a copy of the slice
package with that value and 16 scan chains, in separate work trees.

.. list-table::
   :header-rows: 1

   * - ROWS
     - Cells
     - Flops
     - Logic cells
     - Standard-cell area (um2)
     - LVT share
   * - 2
     - 29,979
     - 5,579
     - 24,393
     - 4,249
     - 18.5%
   * - 3
     - 37,145
     - 6,865
     - 30,273
     - 5,290
     - 17.1%
   * - 4
     - 37,597
     - 6,072
     - 31,518
     - 5,222
     - 21.0%

The specification's estimate is 26,000 cells a slice. No value of ROWS comes
near it, because the four accumulators and the FP32 adders are fixed costs
and ROWS = 3 needs a block buffer in row issue that ROWS = 4 does not. ROWS = 2
is the nearest (15% over) and is the value set in the slice package. Its
throughput is 8 x 2 x 4 = 64 multiply slots per cycle, and the bar of the
workload figure moves in proportion, from 126 to 63.

Note that the locked limit on ``bench_mult_slots_per_cycle`` still states the
bar for ROWS = 4, so that goal is listed as pending with this reason.

At ROWS = 2 the slice holds 5,579 flops, so 14 scan chains are needed to keep
every chain at 400 flops or fewer (398 and 399 flops after stitching). The
slice package sets SCAN_CHAINS = 14 and the top's scan ports grow to
8 x 14 + 14 = 126.

Where the cells go at ROWS = 4 (trial synthesis of the arithmetic units alone):
16 multipliers of 312 cells, four row sums of about 3,660 and four
accumulators of about 1,570, about 25,900 cells. The tree adders reuse the
accumulator's fast two-path core, which the tree's two-cycle budget does not
need, so a compact tree adder is the next area step.

After the tree adders moved to a compact single-path core (commit 1b82b61),
the slice synthesized to 28,215 cells at ROWS = 2, with 5,267 flops, 22,941
logic cells and 3,933 um2 of standard cells (``make synth-slice``). The 14
chains then hold about 376 flops each.

The top level, synthesized with the slice's placed views as a hardened block
(commit 494996e, ``make synth-top``), holds 14,957 cells of its own logic
against the estimate of 14,000, with 4,798 flops: 13 clk chains of about 354
flops and one pclk chain of 200.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Flops
   * - spmv_slice (ROWS = 2)
     - 26,000
     - 28,215
     - 5,267
   * - spmv_engine, own logic
     - 14,000
     - 14,957
     - 4,798
   * - engine, 8 slices and the top
     - 222,000
     - 240,677
     - 46,934
