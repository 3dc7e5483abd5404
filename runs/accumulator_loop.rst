Accumulator loop: one accumulator per block row
===============================================

The specification keeps a single-cycle FP32 accumulator per block row only if
the loop closes within 5% of the period at SS with at most 25% SLVT cells;
otherwise it moves to two interleaved accumulators per row. The loop was
therefore synthesized first, alone, between registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Loop slack (ps)
     - Cells
     - SLVT
   * - accumulator alone, RVT and LVT, 35 ps uncertainty, 5% late derate
     - +48.4
     - 1,567
     - 0%
   * - the same with SLVT allowed
     - +47.8
     - 1,450
     - 17%

These were standalone synthesis runs with scratch scripts that are not kept.
The critical path runs from the exponent bits of the accumulator through the
exponent compare (select fanned out to 23 loads), the near-path candidate
select and the 24-bit leading-zero count, then the normalize shift and the
result select back into the accumulator: 27 cells, arriving at 888 ps against
1,046 ps required.

The placed slice confirms it. After detailed placement of commit 07a8a60
(``make place-slice``, ROWS = 2, scan flops in, 5% OCV, 35 ps uncertainty) the
worst setup slack is +47.7 ps, on paths from the last tree adder into the
accumulators::

   setup wns 47.7 ps
   setup tns 0.0 ps
    47.7   29  u_mult_array.g_lane[1].u_row_sum.u_add_row.sum[27]  ->  u_accum.g_row[3].u_accum.out_value[27]
    49.0   29  u_accum.g_row[0].u_accum.acc[23]                    ->  u_accum.g_row[0].u_accum.out_value[30]

The single accumulator stands, and the interleaved form was not needed.
