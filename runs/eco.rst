Functional ECO: stall counter
=============================

The ECO adds PERF_STALLS (Specification, section Functional ECO: stall
counter) to the released top's routed database, built by the unchanged
scripts (routed DEF 6b293a18c1f24b4f, slice e80da48751aac2a8). Each run below
is the ECO stage, make functional-eco, from that start. Timing in the stage is
the layout tool's own, at 1.0 GHz with its extraction. The runs are eco-1 to
eco-5 of the table of runs.

Repair moved released cells (eco-1)
-----------------------------------

The stage held released cells untouchable for the repair and locked them for
legalization only. The first setup repair shifted two released buffers by
one site, beside cells that it sized::

    DEBUG after setup_mbist: {input10644 moved 51138 257850 51084 257850 PLACED}
      {load_slew11252 moved 51408 252720 51462 252720 PLACED}

Released cells now stay locked from the first edit to the last legalization,
and the stage stops at once if a released cell has moved or gone after any
repair step.

The stall flag far from the port (eco-2)
----------------------------------------

New cells started at the mean of every pin on their nets. The stall flag's
fan-out (the counters, in the control region at the strip's west end)
outweighed its two inputs, so it stood between them, and the path from
m_axis_tready failed::

    after  m_axis_tready setup    -46.4 ps to u_perf.stall_q$_SDFF_PP0_/D
    after  func  setup   -160.4 ps TNS   -1495.9 ps endpoints   15

Cells now start at the mean of the drivers of their inputs, and a register
follows its D input alone, so the flag is taken beside the port and carried
to the counters in a cycle of its own. The m_axis_tready path then read
+27.8 ps, against +32.0 ps on the start.

The flag in the carry chain (eco-3)
-----------------------------------

With the flag at the port, its wire to the control region took six buffers
and about 200 ps, and the synthesized count added the flag as the carry
into a chain of 13 gates::

    u_perf.stalls_q[28]$_DFFE_PP_/D   1387.36 1809.67 -422.30 (VIOLATED)
    after  func  setup   -422.3 ps TNS   -8266.9 ps endpoints   47

The RTL patch now increments the running count from its own registers and
lets the flag select the incremented or the held count, so the flag's
cycle ends in one mux. The count's function is unchanged, and the gate
change grew from 558 to 604 cells. Setup came to +18.9 ps.

Repair on released nets (eco-4)
-------------------------------

eco-4 met timing but added 903 cells against the goal of 860: 604 from the
gate change and 299 from repair. The electrical repair had also buffered 125
released nets over the slices that the ECO never touched (RSZ-9972, nets
into hardened blocks that need sharper edges). Nets whose pins the ECO left
as they were are now held untouchable during repair as well, so repair
buffers only nets that the ECO changed.

eco-5
-----

.. list-table::
   :header-rows: 1

   * - Figure (layout timer, 1.0 GHz)
     - Start
     - eco-5
   * - setup func / mbist / shift (ps)
     - +32.0 / +32.0 / +113.7
     - +33.1 / +24.4 / +99.9
   * - hold (ps)
     - +11.8
     - +11.3
   * - m_axis_tready to u_collect.out_data_q[122] (ps)
     - +32.0
     - +33.1
   * - cells added, of them from the gate change
     -
     - 734, 604
   * - nets routed again, of them named by the router
     -
     - 888, 0

The clk chains 112 and 113 grew from 333 to 370 and 392 flops, chain 115
from 333 to 334, and the pclk chain 125 from 200 to 232. The new clk flops
hang on 18 leaves of the strip tree and the pclk flops on 6 leaves of the
pclk tree, six at most on each. The router reached every pin, so no net
was named by it.

A sign-off run of spmv_engine_eco at 0.9 GHz on eco-5 without the bench
and the decks passed every check that it ran but levels (the slice's run
was copied from release 2.0's build and not made by this checkout), goals
(no bench figure without the bench) and record (no row yet): setup
+92.2 ps, hold +10.5 ps, frozen cells_added 734, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 1062. The same run at 1.0 GHz
was ended by the kernel for want of memory after frozen passed.

Own checks on eco-5 without parasitics
--------------------------------------

The own checks that read no sign-off parasitics ran in the working checkout
on eco-5, whose routed DEF (d55ed0dc4d323cc2) the release run rebuilt::

   PASS  scan shift slices      112 of 112 chains shift intact
   PASS  scan shift top         14 of 14 chains shift intact
   PASS  slvt spmv_slice        0.5% (157 of 33107 cells, 9408 LVT, 23542 RVT), limit 25%
   PASS  slvt spmv_engine       0.6% (186 of 30660 cells, 5671 LVT, 24803 RVT), limit 25%
   PASS  channels top           widest gap 11.880 um, limit 12 um
   PASS  scan flops top         4663 scan flops, 6 reset synchronizer flops
   PASS  scan chains top        126 chains from 126 scan_in ports, longest 392 of 400, clocks clk pclk
   PASS  bist cycles            2592 cycles for all 40 macros, limit 16000
   PASS  four-state controls    588 clock edges checked, 0 with an unknown control output, 1 results taken

The four-state run and the BIST count read the patched RTL and testbench.
