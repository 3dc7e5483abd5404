=========================================
Slice routing and the outline from growth
=========================================

The slice (28,215 cells at ROWS = 2, 5,267 scan flops in 14 chains) was taken from detailed
placement through the clock tree, routing, fill and the GDS merge, and its abstract and timing views
were written from the routed database. The outline was sized twice from measured growth, and the
last run went to sign-off.

Outline
=======

The first routed pass used a generous outline of 129.98 by 117.99 um, sized from the placed area
with 20% growth. Cell area grew by only 4.3% from placement to routing (clock tree, about 1,700
hold buffers, repair), so the rows were cut to 8,760 um2 at 54%, giving 122.26 by 115.02 um. There
the denser rows grew by 5.4% and the routed slice was 55.2% full, so the width was set again from
that growth to 123.93 by 115.02 um, where the routed slice is 53.1% full.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Placed area (um2)
     - Routed area (um2)
     - Growth
     - Utilization
     - Setup SS (ps)
     - Hold FF (ps)
     - Router DRC
     - Sign-off
   * - first pass
     - 129.98 x 117.99
     - 4,536.2
     - 4,730.4
     - 4.3%
     - 47.2%
     - +38.1
     - +10.4
     - 0
     - layout: electrical fails
   * - from first growth
     - 122.26 x 115.02
     - 4,584.6
     - 4,830.9
     - 5.4%
     - 55.2%
     - +26.7
     - +10.0
     - 0
     - layout: passes
   * - final
     - 123.93 x 115.02
     - 4,534.7
     - 4,752.8
     - 4.8%
     - 53.1%
     - +43.6
     - +9.5
     - 0
     - whole: fails on the testbench

Utilization is standard-cell area with taps, tree and repair buffers, fill excluded, over the rows
(the core less the SRAMs and their halos). Slack is sign-off's worst over the three modes.

Faults met on the way
=====================

The x buffers were first stacked without a gap. Their M4 pins run down to the bottom edge, and the
router left one spacing marker between a read-data wire of xbuf1 and xbuf0::

   violation type: Metal Spacing
           srcs: net:_05332_ inst:u_xbuf1.g_sram.u_sram.u_macro
           bbox = (76.1300, 42.0000) - (76.1540, 42.0480) on Layer M4

A gap of two rows (0.54 um) put xbuf0's pins off the M4 tracks, and detailed routing stopped with no
access point for 139 pins (DRT-0073). The gap is now ten M4 tracks (0.48 um), and the router ends
with no violation.

Filling failed with ``No fillers found for LVTN`` (DPL-0050), because repair places LVT cells and
the fill had RVT cells only. The fill list now holds fillers of all three flavours in use.

The first sign-off of the first pass failed one electrical item::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: ld_data[10], ld_data[27]

Setup repair had taken out the input buffers of these ports and left some loads on the port net.
The routing script now gives every such input a buffer again after the last repair (20 ports in
the second run, none in the final one), and the item passes.

Clock tree
==========

The tree is built from the clk pin with strong buffers, leaves of up to 48 registers and a skew
bound of 30 ps. The five SRAM clock pins are taken off clk before the tree is built, and each is
driven after it by a buffer of its own from the net above its nearest register leaf. Hung on a
leaf directly, the 25 fF pin made the macro the latest sink of the tree, 77 ps after the earliest
register at SS.

With its own choice of buffers the tree builder gave about 255 ps on the trial outline, and strong
LVT buffers alone about 220 ps. Leaf size, buffer spacing and slew targets moved that by under
10 ps, because every stage costs 30 to 35 ps in LVT at SS and 5,267 sinks take six stages. The
LVT tree missed the specification's 180 ps by about 30 ps and left 13 ps of the chip's 595 ps.
The tree now takes SLVT buffers, and SLVT stays barred from all other cells.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - LVT tree
     - SLVT tree
   * - insertion at the registers, no derates, clk pin and its driver included
     - 194 to 220 ps
     - 173 to 197 ps
   * - the same with the 5% derates
     - 184 to 231 ps
     - 164 to 207 ps
   * - spread at the registers, no derates
     - 26 ps
     - 25 ps
   * - tree buffers, SRAM clock buffers included
     - 169
     - 155
   * - hold buffers after the tree and at global route
     - 1,137 and 686
     - 1,001 and 861
   * - mean clock arrival and skew (sign-off, derated)
     - 207 and 17.6 ps
     - 186 and 20.0 ps
   * - setup and hold slack (sign-off)
     - +47.4 and +9.3 ps
     - +43.6 and +9.5 ps

The clk pin's driver takes about 9 ps of these figures, so the slice tree itself is 164 to 189 ps
before derating. The chip sum is then (320 + 189) x 1.05 + 25 = 559 ps against 595 ps. SLVT
cells are 155 of 31,769 placed cells.

Routing
=======

Global routing with the platform's 25% adjustment on M2 to M5 ended with 18 tracks of overflow on
18 gcell edges, all within the raw capacity, and 17 after repair. The router closed with no
violation. Setup was +27.7 ps at global route and +32.9 ps after detailed routing on the flow's own
extraction.

The flow runs from synthesis to the views in about 2.5 minutes on 8 threads, 6 s of it in detailed
routing.

Sign-off
========

The whole run ended ``SIGNOFF FAIL spmv_slice (not signed off): 21 passed; failed: bench,
coverage, mutants, gatesim, power, ir, record``. Every layout, timing and deck check passed,
among them slack (54 items), clocks, electrical, routing, drc (no marker beyond the 10,625 in
nine rules that stock blocks break too), lvs, equiv and rtl. Six failures have one cause. The testbench
does not compile in the simulator, so neither the tests nor the workload ran, and power and IR drop
were not judged::

   error run: make exited with 2: Vbench_spmv_tb__0.cpp:182:86: error: '__Vfork_1__sync' was
   not declared in this scope

The record item fails because runs/signoff.csv has no row for the slice yet.

The flow's own extraction gives at least 160 ps of setup slack on the SRAM read paths at SS and
15 ps of hold slack at the SRAM inputs at FF, beyond the macros' 50 ps hold time (estimates).

Not checked
===========

The slice's IR drop (1.0%) is unchecked until the testbench compiles. The fakeram macros have no
layout, so drc and lvs take them as black boxes from their LEF pins, and drc ran on 36 of the
die's 156 windows. Timing through the macros rests on their typical-only view and is an estimate.
Flat timing with the top was not run.

Top row and the second whole run
================================

The whole run of the build above (``signoff run signoff/spmv_slice.toml
--record``) passed every check but two::

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 8.3883 % (at most 1), 58.7 mV at input1498 (122.796, 115.02)
   FAIL  gatesim      22 of 24 items passed
           fail final/test=bist,sram_fault=u_slice5.u_val1: ... BIST_STATUS reads 0x00000002,
           expected done with any-failed 1

The drop lay along one rail only, the upper ground rail of the top row
(59 mV at its east end, 1 mV at its west end, under 2 mV on every other row).
The north pins take the M5 tracks along the edge, so no strap reaches that
rail, and it was fed only along its length. The floorplan now leaves the top
row out (commit f0a341d). Rebuilt and judged whole in a separate work tree of
that commit, the slice routes at 53.8% with no router violation, and the drop
passes::

   PASS  ir           2 of 2 items passed
   figures: ir_drop_pct=0.391 power_mw=37.91 setup_slack_ns=0.041958 hold_slack_ns=0.010549
            clock_latency_ns=0.2373 clock_skew_ns=0.026228

The gate-level run with a faulty macro did not inject its fault, because the
flattened netlist gives the macro the instance name ``u_u_val1...``, which the
memory model's match on ``u_slice5.u_val1`` missed; the match first dropped
only the escapes, and that rerun still failed the same way. The model now
requires each dot-separated part of the text to appear in order, and the RTL
run of bist with the fault still passes; the gate-level run has not been
repeated with it. The record figures in runs/signoff.csv are those of the
rebuilt slice.
