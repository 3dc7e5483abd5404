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
