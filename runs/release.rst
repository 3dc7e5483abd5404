Releases
########

Release 1.0
===========

Release 1.0 is commit 83b6487. A fresh clone with an empty build folder ran
``make -j2 signoff THREADS=4 SIGNOFF_CORES=10`` and then ``make handoff``.
Both levels went to GDS through their ECO stages, each level was judged by one
whole run of the sign-off command (figures recorded in ``runs/signoff.csv``),
and the project's own checks ran on the final files. The design is not signed
off. The top's static drop misses its 2.0% share, and flat timing across the
hierarchy misses by a few picoseconds. ``make release`` was not run, because
the release bars allow no open item.

An earlier clean run, signoff-clean-1 at commit ffd2a1e, judged the same slice
and the top on its previous power grid. Its drop of 3.18% and 4.30% led to the
grid revision of commits 1cb5555 and 6130bac (run record "Top closure",
section "Static drop at the top"), which the release run judged.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - signoff-clean-1 (ffd2a1e)
     - release run (83b6487)
   * - spmv_slice
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - spmv_engine
     - SIGNOFF OPEN, 29 passed, open: ir
     - SIGNOFF OPEN, 29 passed, open: ir

Not applicable at both levels: frozen (no ECO configuration), antenna (the
kit has no antenna rules), rebuilt (no committed view) and record (the runs
wrote the figures). At the slice, levels and faults have nothing to judge.

The slice of all three of its whole runs is the same layout. The routed DEF
of the slice closure run (slice-route-3), of signoff-clean-1 and of the
release run has the same hash (sha256 f97449b69a5dd773).

Sign-off report lines
---------------------

Slice, release run::

   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 156 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS spmv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, release run::

   PASS  slack        63 of 63 items passed
           setup/func/SS 0.017878 ns, u_slice0/res_data[77] to u_collect.g_queue[0].u_fifo.entry_q[1][77]
           hold/func/FF 0.011386 ns, scan_in[125] to u_apb.prdata_q[0]/SI
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.2003 % (at most 2), 15.4 mV at u_slice4 (59.892, 57.427)
           fail drop/VSS: 2.3166 % (at most 2), 16.2 mV at u_slice4 (59.7, 57.428)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 292 of the die's 1458 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
           bench_mult_slots_per_cycle 64 (at least 63); die_area_um2 1.4104e+05 (at most 1.422e+05)
   PASS  faults       2 of 2 items passed
   SIGNOFF OPEN spmv_engine (not signed off): 29 passed; open: ir

The M4 spacing markers that the top's earlier whole run found inside the slice
are gone in both clean runs, and the level check passes on the slice's PASS.

Own checks, release run::

   FAIL  setup func SS          WNS -7.5 ps, TNS -14.8 ps
   FAIL  setup mbist SS         WNS -7.5 ps, TNS -14.8 ps
   PASS  setup shift SS         WNS 150.1 ps, TNS 0.0 ps
   FAIL  hold func FF           WNS -2.8 ps, TNS -8.0 ps
   FAIL  hold mbist FF          WNS -2.8 ps, TNS -8.0 ps
   FAIL  hold shift FF          WNS -2.8 ps, TNS -8.0 ps
   PASS  clock insertion        536.8 ps at u_slice0/u_align.aligned[86]/CLK over 46512 flops, limit 595 ps
   PASS  clock skew             58.4 ps, earliest 478.4 ps at u_collect.g_queue[6].u_fifo.entry_q[0][94]/CLK, limit 100 ps
   PASS  sram read paths        186.6 ps at u_val1.g_sram.u_sram.u_macro/rd_out[92], limit 60 ps (estimate)
   PASS  slvt spmv_slice        0.4% (145 of 33530 cells), limit 25%
   PASS  slvt spmv_engine       0.6% (184 of 28547 cells), limit 25%
   PASS  utilization slice      53.9% (4810 of 8931 um2, routed limit 54%)
   PASS  channels top           widest gap 11.880 um, limit 12 um
   PASS  scan chains top        126 chains from 126 scan_in ports, longest 334 of 400, clocks clk pclk
   PASS  bist cycles            2592 cycles for all 40 macros, limit 16000
   PASS  scan shift slices      112 of 112 chains shift intact
   PASS  scan shift top         14 of 14 chains shift intact
   PASS  four-state controls    588 clock edges checked, 0 with an unknown control output
   PASS  ir drop spmv_slice     0.40%, limit 1%
   FAIL  ir drop spmv_engine    2.32%, limit 2%
   PASS  ir drop sum            2.72%, limit 3%

``make signoff`` therefore ended with exit status 2, on the six failing lines
of the own checks, after both sign-off runs had finished.

Flat timing
-----------

The worst path of each mode, across the hierarchy with each slice copy's
parasitics:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Mode
     - Setup at SS
     - Hold at FF
   * - func
     - -7.5 ps, u_slice0 result data bit 77 into u_collect.g_queue[0] entry 1
     - -2.8 ps, u_collect output register to m_axis_tdata[62]
   * - mbist
     - -7.5 ps, the same path
     - -2.8 ps, the same path
   * - shift
     - +150.1 ps
     - -2.8 ps, the same path

The setup path is the one that the top's sign-off reports as its worst,
at +17.9 ps, where it times the slice through the slice's timing view. Flat
timing reads the slice's netlist with its parasitics and the 5% derates on
the slice's own clock and output paths, and finds it 25.4 ps slower. The hold
paths are stream outputs with a minimum output delay of 0 ps against the mean
clock arrival. The top's sign-off reads +54.4 ps there, taking the mean over
the top's own registers. Flat timing takes it over all 46,512 registers, the
slices' included, which arrive later. In signoff-clean-1, on the previous
grid and routing, the same check read +3.9 ps of setup and -1.0 ps of hold on
the same outputs. Both misses follow from the top's repair, which works
against the slice views and the top's own mean arrival and so leaves no
margin for either difference. The fix is a setup margin on the slice result
paths and a hold margin on the stream outputs in the top's ECO stage, or a
repair against flat timing. Neither was built in this release.

The cause given above was found wrong after the release. The flat check read
the router's own extraction of both levels, whose wires are some 8% heavier
than sign-off's extraction, and took the port budgets against a slice
register. On sign-off's parasitics the same path reads +23.4 ps flat, and the
view is 5.5 ps pessimistic (run record "Flat timing against the slice's
views").

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-clean-1
     - release run
   * - slice setup (SS) and hold (FF)
     - +28.8 ps, +14.8 ps
     - +28.8 ps, +14.8 ps
   * - top setup (SS) and hold (FF), sign-off
     - +71.2 ps, +11.1 ps
     - +17.9 ps, +11.4 ps
   * - top static drop, VDD and VSS
     - 3.18%, 4.30%
     - 2.20%, 2.32%
   * - slice static drop
     - 0.40%
     - 0.40%
   * - top cell area (own cells)
     - 4,102 um2
     - 4,152 um2
   * - top wire length
     - 818,071 um
     - 826,700 um
   * - engine power at the workload (TT, estimate)
     - 314.2 mW
     - 314.2 mW
   * - die area, slice and top
     - 14,254 um2, 141,043 um2
     - 14,254 um2, 141,043 um2
   * - flat setup and hold, worst mode
     - +3.9 ps, -1.0 ps
     - -7.5 ps, -2.8 ps

The new grid costs the top 53.4 ps of setup at its worst path, from +71.2 to
+17.9 ps. Its split stacks take M6 and M7 resource over the slices, where the
lower row's result buses cross the upper row, and the routes of those buses
grew longer (826,700 against 818,071 um of wire).

Run times
---------

signoff-clean-1 took from 16:33 to 18:40 and the release run from 17:19 to
19:24 on the same machine, side by side and beside a CI run, so each ran
slower than alone. In the release run, the slice's sign-off took 39 minutes and
the top's 59, both with 10 cores. ``make handoff`` took under a minute and
wrote both levels' GDS, netlists and SPEF at SS, TT and FF, the slice's
abstract and its Liberty at SS, TT and FF, the constraints by mode, the scan
maps and the BIST map (40 macros, a run of 2,584 cycles, the bench's 2,592
from APB write to done read). Its runs.txt names the release commit for both
levels.

Not run or not judged
---------------------

- The release bars (``make release``), since an item is open.
- DRC ran on sampled windows: 36 of the slice's 156 and 292 of the top's
  1,458. The M4 spacing fault at the x-buffer pin edge was removed by
  construction (run record "Slice closure").
- The SRAM macros are black boxes in DRC and LVS, and their timing and power
  rest on a typical-only view, so SRAM path and power figures are estimates.
- Power was measured in the functional workload only.

CI
--

``.ci/run`` passed from a fresh clone at commit 6d65b51, which adds to the
release commit the layout tool's default of four threads (the count that every
run passes) and otherwise only documents, records and open items, in 871 s on the
machine's 15 cores with nothing else running. An earlier pass at commit 73587f1
took 1,936 s with ``CI_CORES=8`` while both clean runs used the rest of the
machine.
