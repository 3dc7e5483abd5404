Top level through detailed placement
====================================

The top was synthesized with the slice as a hardened block (its placed LEF and
SS Liberty) and taken through floorplan, power grid, scan swap, global
placement, scan stitching and detailed placement (``make place-top``). Its own
logic lies in a strip along the north edge, with the dispatcher, collector and
APB/BIST in placement regions under their pins.

The regions took five runs to settle. The scan swap recreates every flop, so
regions filled at the floorplan lost all 4,792 flops, which fell into the
channels. Regions filled after the swap and kept through repair barred the
repair buffers from the strip. Regions holding only registers pushed 5,420
logic cells into the channels. Dropping the regions before repair left the
collector's arbitration 457 ps short, with the result FIFOs above their slice
columns rather than in the collector. The final form fills the regions after
the swap, puts the result FIFOs in the collector's region (the upper 60% of
the strip) and drops the regions before repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - TNS (ps)
   * - 1
     - regions filled at the floorplan
     - -230,761
   * - A
     - no regions
     - -3,862
   * - B
     - regions filled after the swap, kept through repair
     - -115,506
   * - C
     - registers alone in regions
     - -72,179
   * - E
     - regions dropped before repair
     - -54,557
   * - final
     - result FIFOs in the collector's region
     - -1,812

The remaining misses of that run were the presetn path to apb_pready and the
scan outputs in functional mode. The reset path now has the APB period less
the output budget (3 ns) as its bound, because presetn drops apb_pready in the
cycle it asserts, and the scan outputs are timed only in shift mode. Rerun
on commit 494996e::

   setup wns 20.5 ps
   setup tns 0.0 ps
   cell area 3974.4 um2
   row area 25262.6 um2

The strip is 27% full, 13 clk chains of 354 flops and one pclk chain of 200
were stitched, and the early sign-off passed lock, taps, exceptions,
constrained and sdc in all three modes. The flow's own static drop estimate at
TT, with each slice as a 19 mW point load and the M8/M9 mesh fed at a 50 um
pitch, read 2.82% on VDD and 2.84% on VSS, against the 2.0% the specification
gives the top; that figure rests on M8 and M9 taking M7's sheet resistance and
is checked again on the routed top.
