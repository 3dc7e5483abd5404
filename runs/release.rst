Releases
########

Release 1.1
===========

Release 1.1 is built at commit 012ccd1. A fresh clone with an empty build
folder ran ``make -j2 signoff THREADS=4 SIGNOFF_CORES=10`` at commit 5d7ebb5,
then, at 012ccd1, ``make handoff THREADS=4`` and ``make -j2 release
RELEASE_CORES=5``. Commit 012ccd1 differs from 5d7ebb5 only in
removing the open-list row of flat timing, a row of the project's own that
the sign-off runs do not read, once the run had passed that check. Both
levels are at SIGNOFF PASS, every own check passes, and the release bars pass
at both levels.

What changed since release 1.0
------------------------------

- The limits of both levels were brought to the specification's new split of
  the static drop, 0.5% inside a slice and 2.5% at the top (3% in sum, as
  before).
- The slice's timing views are written from parasitics that OpenROAD
  extracts with sign-off's rules and via resistances, so that they agree with
  flat timing; a new own check holds them to it, port group by port group
  (run record "Flat timing against the slice's views").
- The flat, SRAM-path and view checks read sign-off's parasitics, and flat
  timing takes the port budgets against the top's own clock reference, which
  the specification now states (section Clock reference below).
- The top's ECO stage holds the stream outputs 60 ps past the port reference
  before its hold repair.
- The hand-off constraints stand alone, with the clock reference resolved
  for each mode and corner, and a new check times them in a plain timer.
- Every synchronizer's first stage is kept off the end of the top's scan
  chains (below), and the layout's own check fails a chain that ends there.

Earlier candidates
------------------

- rel11, a fresh clone at commit 0f1eeb1, failed the top's crossings check:
  a pclk chain ended on u_apb.g_handshake[1].u_src.u_ack_sync.stage_q[0],
  the first stage of a synchronizer, which then fed scan_out[125] as well as
  its second stage. The stitch moved a chain's last flop only off the first
  stage of a synchronizer named u_sync. Commit a7fa4c4 takes u_req_sync and
  u_ack_sync alike, and 831df32 made the
  layout's own check fail such a chain (seen failing on rel11's top). The run
  was stopped.
- rel11b, a fresh clone at a7fa4c4, passed the slice (SIGNOFF PASS) and most
  of the top's groups, with the same routed DEFs as the release below, and
  did not finish: the machine it ran on was replaced.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Whole run (make signoff)
     - Release bars (make release)
   * - spmv_slice
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (record included)
   * - spmv_engine
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed (record included)

Not applicable at both levels: frozen (no ECO configuration), antenna (the
kit has no antenna rules), rebuilt (no committed view) and, in the whole
runs, record (the runs wrote the figures, which the release bars then
compared). At the slice, levels and faults have nothing to judge.

The routed DEF of the slice has the hash of releases 1.0 and of rel11b
(sha256 f97449b69a5dd773); the top's is that of rel11b (c58fceef5a475e64).

Sign-off report lines
---------------------

Slice, whole run (the check lines as printed; the item lines under them are
the items' text in report.json)::

   PASS  slack        54 of 54 items passed, 98 s
           setup/func/SS 0.028828 ns (at least 0), u_mult_array.g_lane[0].u_row_sum.u_add23.s1_magnitude[27]$_DFF_P_/QN to u_mult_array.g_lane[0].u_row_sum.u_add23.sum[30]$_DFF_P_/D
           hold/func/FF 0.01475 ns (at least 0), u_result.res_data[122]$_DFFE_PP_/QN to u_result.res_data[119]$_DFFE_PP_/SI
   PASS  drc          3 of 3 items passed, 682 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 36 of the die's 156 windows; --seed draws others
           note: 11662 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 878 s
           drop/VDD 0.40057 % (at most 0.5), 2.8 mV at clkbuf_leaf_17_clk (19.386, 84.51)
           drop/VSS 0.39314 % (at most 0.5), 2.75 mV at clkbuf_2_0_0_clk (40.77, 73.98)
   SIGNOFF PASS spmv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, whole run::

   PASS  crossings    9 of 9 items passed, 66 s
   PASS  slack        63 of 63 items passed, 572 s
           output_setup/func/SS 0.029106 ns (at least 0), u_dispatch.pend_xbuf_q[5]$_DFFE_PP_/QN to s_axis_tready
           setup/func/SS 0.032159 ns (at least 0), u_slice0/res_data[79] to u_collect.g_queue[0].u_fifo.entry_q[1][79]$_DFFE_PP_/D
           hold/func/FF 0.010009 ns (at least 0), apb_pwdata[1] to u_apb.perf_cmd[1]$_DFFE_PP_/D
   PASS  ir           2 of 2 items passed, 1009 s
           drop/VDD 2.2003 % (at most 2.5), 15.4 mV at u_slice4 (59.892, 57.427)
           drop/VSS 2.3166 % (at most 2.5), 16.2 mV at u_slice4 (59.7, 57.428)
   PASS  drc          3 of 3 items passed, 1636 s
           note: the deck ran on 292 of the die's 1458 windows; --seed draws others
           note: 138732 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
           bench_mult_slots_per_cycle 64 (at least 63)
           die_area_um2 1.4104e+05 (at most 1.422e+05)
   SIGNOFF PASS spmv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, record

Release bars, last lines::

   SIGNOFF PASS spmv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spmv_engine: 31 passed; not applicable: frozen, antenna, rebuilt

The mutant draw at the top left the two survivors of release 1.0, 13 and 106,
which change no port at ROWS = 2 (run record "Mutant draws").

Own checks
----------

``make signoff`` ended with every own check passing (build/checks/own_checks.txt
of the run, 80 lines). Its result lines, without the mbist and shift lines of
the stream-output readings and without the view table (below)::

   PASS  flat inputs            top build/flow/spmv_engine/final.v, 8 slices, SPEF of both levels
   PASS  setup func SS          WNS 11.0 ps, TNS 0.0 ps
   PASS  setup mbist SS         WNS 11.0 ps, TNS 0.0 ps
   PASS  setup shift SS         WNS 140.8 ps, TNS 0.0 ps
   PASS  hold func FF           WNS 10.0 ps, TNS 0.0 ps
   PASS  hold mbist FF          WNS 10.0 ps, TNS 0.0 ps
   PASS  hold shift FF          WNS 10.0 ps, TNS 0.0 ps
   PASS  stream hold func all   72.8 ps at m_axis_tdata[35], mean over every register (46512) 343.6 ps, timed 94.5 ps against the reference pin at 321.9 ps, margin 5 ps
   PASS  stream hold func top   94.5 ps at m_axis_tdata[35], mean over the top's own registers (4336) 321.9 ps, timed 94.5 ps against the reference pin at 321.9 ps, margin 5 ps
   PASS  stream hold func port  94.3 ps at m_axis_tdata[35], mean over the port registers (609) 322.0 ps, timed 94.5 ps against the reference pin at 321.9 ps, margin 5 ps
   PASS  clock insertion        547.1 ps at u_slice5/u_align.aligned[86]$_DFF_P_/CLK over 46512 flops, limit 595 ps
   PASS  clock skew             46.3 ps, earliest 500.8 ps at u_collect.g_queue[1].u_fifo.entry_q[1][15]$_DFFE_PP_/CLK, limit 100 ps
   PASS  views func SS          view at most -0.07 ps against flat (u_slice0 bist_* input), tolerance 3 ps
   PASS  views func FF          view at most +0.24 ps against flat (u_slice0 res_* output), tolerance 3 ps
   PASS  views shift SS         view at most -0.09 ps against flat (u_slice0 scan_* input), tolerance 3 ps
   PASS  views shift FF         view at most +0.12 ps against flat (u_slice4 scan_* input), tolerance 3 ps
   PASS  sram read paths        196.6 ps at u_val1.g_sram.u_sram.u_macro/rd_out[92], limit 60 ps (estimate, typical SRAM view derated 10%)
   PASS  slvt spmv_slice        0.4% (145 of 33530 cells, 6190 LVT, 27195 RVT), limit 25%
   PASS  slvt spmv_engine       0.7% (189 of 27894 cells, 3480 LVT, 24225 RVT), limit 25%
   PASS  utilization slice      53.9% (4810 of 8931 um2, routed limit 54%)
   PASS  scan flops slice       5267 scan flops, 0 reset synchronizer flops
   PASS  scan chains slice      14 chains from 14 scan_in ports, longest 377 of 400, clocks clk
   PASS  channels top           widest gap 11.880 um, limit 12 um
   PASS  scan flops top         4534 scan flops, 6 reset synchronizer flops
   PASS  scan chains top        126 chains from 126 scan_in ports, longest 334 of 400, clocks clk pclk
   PASS  bist cycles            2592 cycles for all 40 macros, limit 16000
   PASS  scan trace             126 chains, 14 in each slice, longest 377 flops
   PASS  scan shift slices      112 of 112 chains shift intact
   PASS  scan shift top         14 of 14 chains shift intact
   PASS  four-state controls    588 clock edges checked, 0 with an unknown control output, 1 results taken
   PASS  ir drop spmv_slice     0.4006%, limit 0.5%, 0.0994 points in hand
   PASS  ir drop spmv_engine    2.3166%, limit 2.5%, 0.1834 points in hand
   PASS  ir drop sum            2.7171%, limit 3%

The mbist and shift lines of the stream-output readings repeat the func
figures.

Flat timing
-----------

Flat timing reads the engine's netlist, each slice copy's netlist and
sign-off's parasitics of both levels, one corner a session, with the port
budgets against the top's reference pin (section Clock reference).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Mode
     - Setup at SS
     - Hold at FF
   * - func
     - +11.0 ps, inside u_slice7, into u_mult_array.g_lane[1].u_row_sum.u_add23.s1_magnitude[23]
     - +10.0 ps, apb_pwdata[1] into u_apb.perf_cmd[1] (pclk)
   * - mbist
     - +11.0 ps, the same path
     - +10.0 ps, the same path
   * - shift
     - +140.8 ps
     - +10.0 ps, the same path

The worst setup path lies inside u_slice7, in a row-sum adder of the
multiplier array, where the slice's own sign-off reads no path below +28.8 ps.
The difference is the timer's, not the hierarchy's. Flat timing runs in the
layout tool's timer; diagnostic sessions on the release build timed the same
endpoint, u_slice7/u_mult_array.g_lane[1].u_row_sum.u_add23.s1_magnitude[23],
flat and on the slice alone in that timer and in plain OpenSTA:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Session
     - layout tool's timer
     - OpenSTA
   * - flat, sign-off's parasitics
     - +11.0 ps
     - +29.6 ps
   * - slice alone, sign-off's parasitics
     - +11.0 ps
     - +29.6 ps

The clock terms agree (63.6 ps of reconvergence credit flat in both). The two
timers take different paths to the register, and give the OA331 cell _34898_
on both paths 65.1 ps in the layout tool against 59.5 ps in OpenSTA. The cause
inside the timer was not found; the flat check is the more pessimistic of the
two readings. The result path that release 1.0 missed, u_slice0 into
queue 0 of the collector, reads +32.2 ps at the top's sign-off through the
corrected view; the view check holds every port group of u_slice0 and
u_slice4 within 0.24 ps of flat timing (below).

Slice views against flat timing
-------------------------------

Worst view and flat slack of each port group, u_slice0 (upper row) and
u_slice4 (lower row), func at SS (setup) and FF (hold), in ps; a positive
difference means the view reads the group better than flat timing does
(``make check-view-agreement``, tolerance 3 ps; figures as the check printed
them in the run).

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 11 11 9 11 11 9

   * - Slice
     - Group
     - Dir
     - SS view
     - SS flat
     - SS diff
     - FF view
     - FF flat
     - FF diff
   * - u_slice0
     - ``bist_*``
     - input
     - 498.47
     - 498.54
     - -0.07
     - 95.24
     - 95.16
     - +0.08
   * - u_slice0
     - ``bist_*``
     - output
     - 710.68
     - 711.34
     - -0.66
     - 73.20
     - 73.15
     - +0.05
   * - u_slice0
     - ``job_*``
     - input
     - 488.46
     - 488.57
     - -0.11
     - 67.55
     - 67.45
     - +0.10
   * - u_slice0
     - ``job_*``
     - output
     - 682.38
     - 682.78
     - -0.40
     - 71.19
     - 71.25
     - -0.06
   * - u_slice0
     - ``ld_*``
     - input
     - 254.99
     - 255.06
     - -0.07
     - 81.32
     - 81.23
     - +0.09
   * - u_slice0
     - ``res_*``
     - input
     - 205.36
     - 205.45
     - -0.09
     - 270.67
     - 270.59
     - +0.08
   * - u_slice0
     - ``res_*``
     - output
     - 32.28
     - 33.28
     - -1.00
     - 156.40
     - 156.16
     - +0.24
   * - u_slice0
     - rst_n
     - input
     - 615.17
     - 615.24
     - -0.07
     - 98.26
     - 98.18
     - +0.08
   * - u_slice4
     - ``bist_*``
     - input
     - 479.66
     - 479.76
     - -0.10
     - 106.26
     - 106.16
     - +0.10
   * - u_slice4
     - ``bist_*``
     - output
     - 605.00
     - 605.48
     - -0.48
     - 126.05
     - 125.99
     - +0.06
   * - u_slice4
     - ``job_*``
     - input
     - 366.52
     - 366.65
     - -0.13
     - 110.53
     - 110.44
     - +0.09
   * - u_slice4
     - ``job_*``
     - output
     - 589.29
     - 589.67
     - -0.38
     - 146.51
     - 146.58
     - -0.07
   * - u_slice4
     - ``ld_*``
     - input
     - 194.52
     - 194.61
     - -0.09
     - 104.81
     - 104.70
     - +0.11
   * - u_slice4
     - ``res_*``
     - input
     - 290.75
     - 290.84
     - -0.09
     - 240.94
     - 240.84
     - +0.10
   * - u_slice4
     - ``res_*``
     - output
     - 121.14
     - 122.23
     - -1.09
     - 163.05
     - 163.12
     - -0.07
   * - u_slice4
     - rst_n
     - input
     - 593.38
     - 593.47
     - -0.09
     - 115.17
     - 115.06
     - +0.11

The scan ports, in shift mode, read within 0.6 ps (SS) and 0.12 ps (FF).

Clock reference
---------------

The specification (section Timing budgets, Top ports) states one reference for the
port budgets: the mean clock arrival over the top's own registers, resolved
at each corner to the named top register pin nearest that mean. The top's
constraints, flat timing and the hand-off constraints take it. The stream
outputs (m_axis_* and s_axis_tready) meet hold at FF under all three readings
with at least 5 ps, in every mode:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Reading, FF
     - Mean (ps)
     - Registers
     - Worst stream hold (ps)
   * - top's own registers (the reference)
     - 321.9
     - 4,336
     - 94.5
   * - port registers
     - 322.0
     - 609
     - 94.3
   * - every register of the flat design
     - 343.6
     - 46,512
     - 72.8

The worst output is m_axis_tdata[35] under every reading. The top's ECO
stage holds the stream outputs against a minimum output delay 60 ps later
than the reference before its hold repair. The script's comment gave the
widest reading as 57 ps later than the reference; this build reads it 21.7 ps
later (343.6 against 321.9 ps), so the comment overstated the spread and the
margin is wider than the readings need. The comment was corrected after the
run; the ECO stage, run again on the release build with the corrected
script, wrote the same routed DEF (sha256 c58fceef5a475e64).

Hand-off
--------

``make handoff`` wrote both levels' views from the routed databases and the
whole runs above (runs.txt: slice DEF f97449b69a5dd773 and top DEF
c58fceef5a475e64, verdict PASS at both levels, views made at commit 012ccd1).
The constraint generator wrote the constraints of each level, mode and
corner with the clock reference resolved to a named pin, and the hand-off
timing check read them in plain OpenSTA with the handed-off netlists, SPEF
and Liberty, nothing of the sign-off environment::

   level        mode   check          alone  sign-off   apart
   spmv_slice   func   setup SS        28.8      28.8   -0.00 ok
   spmv_slice   func   hold FF         14.8      14.8   +0.00 ok
   spmv_slice   mbist  setup SS        28.8      28.8   -0.00 ok
   spmv_slice   mbist  hold FF         14.8      14.8   +0.00 ok
   spmv_slice   shift  setup SS      8917.8    8917.8   +0.00 ok
   spmv_slice   shift  hold FF         14.8      14.8   +0.00 ok
   spmv_engine  func   setup SS        29.1      29.1   +0.00 ok
   spmv_engine  func   hold FF         10.0      10.0   -0.00 ok
   spmv_engine  mbist  setup SS        29.1      29.1   +0.00 ok
   spmv_engine  mbist  hold FF         10.0      10.0   -0.00 ok
   spmv_engine  shift  setup SS       141.7     141.7   -0.00 ok
   spmv_engine  shift  hold FF         10.0      10.0   -0.00 ok
   slack in ps; each must be within 1 ps of the sign-off's
   hand-off constraints: pass

The generator's refusal of a database without a clock tree is a test of the
CI (``make test-handoff``), run on the placed database before the tree. The
BIST map gives a March C- run of 2,584 cycles, 8 fewer than the testbench's
2,592 from APB write to done read. The reference pins and the slice-pin
arrivals are in the integration notes, section Port budgets.

DRC coverage
------------

The deck checks a sample of the 10 um windows of each level: 36 of the
slice's 156 and 292 of the engine's 1,458 a run. On the release build, the
drc group ran again with four further draws at each level
(``signoff run signoff/NAME.toml --only drc --seed N -j CORES --out
build/drc-seed/NAME-N``, N = 1 to 4, each with its own folder), and
``checks/drc_windows.py`` counted the distinct windows over the whole run,
the four draws and the release bars' run:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - spmv_slice: windows, new
     - spmv_engine: windows, new
   * - whole run (make signoff)
     - 36, 36
     - 292, 292
   * - draw 1
     - 36, 21
     - 292, 137
   * - draw 2
     - 36, 14
     - 292, 112
   * - draw 3
     - 36, 8
     - 292, 93
   * - draw 4
     - 36, 7
     - 292, 70
   * - release bars (make release)
     - 36, 0
     - 292, 0
   * - distinct windows checked
     - 86 of 156 (55%)
     - 704 of 1,458 (48%)

Every run passed with no marker beyond the rules that stock blocks break. The
draws overlap more than independent uniform draws would, so each further
draw adds fewer windows; 70 of the slice's and 754 of the engine's windows
have not been checked on this build.

The top's worst paths
---------------------

The column-0 queue region, with the placement slew margin, was judged as one
run, rebuilt on the release line (run record "Top closure", sections "Result
queues of column 0" and "Rebuilt on the release line"). It read +19.5 ps of
setup against +29.1 ps without it, because with the corrected views the
result paths of column 0 are no longer the top's worst and the region
lengthens the collector's arbiter chain. Release 1.1 is built without it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.0
     - release 1.1
   * - slice setup (SS) and hold (FF)
     - +28.8 ps, +14.8 ps
     - +28.8 ps, +14.8 ps
   * - top setup (SS) and hold (FF), sign-off
     - +17.9 ps, +11.4 ps
     - +29.1 ps, +10.0 ps
   * - flat setup and hold, worst mode
     - -7.5 ps, -2.8 ps (router's parasitics)
     - +11.0 ps, +10.0 ps (sign-off's parasitics)
   * - clock insertion and skew, flat, SS
     - 536.8 ps, 58.4 ps
     - 547.1 ps, 46.3 ps
   * - static drop, slice; top VDD and VSS
     - 0.40%; 2.20%, 2.32%
     - 0.4006%; 2.2003%, 2.3166%
   * - drop in hand under the shares (points)
     - slice 0.60, top -0.32 (shares 1.0% and 2.0%)
     - slice 0.0994, top 0.1834 (shares 0.5% and 2.5%)
   * - top cell area (own cells)
     - 4,152 um2
     - 4,105 um2
   * - top wire length
     - 826,700 um
     - 824,992 um
   * - engine power at the workload (TT, estimate)
     - 314.2 mW
     - 314.2 mW
   * - die area, slice and top
     - 14,254 um2, 141,043 um2
     - 14,254 um2, 141,043 um2

Neither grid nor routing changed the drop between the two releases: the
slice's layout is the same, and the top's grid is that of release 1.0. The
slice keeps 0.0994 points under its new share, 0.0006 short of the 0.1 points
that this release set out to keep; the figure is reported, not rounded.

The pictures ``runs/pictures/spmv_engine_routed.png`` and
``runs/pictures/spmv_slice_routed.png`` are those that the flow drew of this
build's routed layouts (``make signoff``, GDS stage).

Run times
---------

On the machine's 15 cores, with nothing else running at the start:

- ``make -j2 signoff``: 00:23 to 01:20, 56 minutes. The layout stages of both
  levels, from synthesis to GDS and the slice's views, took four minutes
  (the top's detailed routing 17.9 s of wall time in its log). The slice's
  whole run took 15 minutes with 10 cores, the top's 31 minutes, and the own
  checks 9 minutes.
- ``make handoff``: 10 minutes.
- ``make -j2 release RELEASE_CORES=5``: 57 minutes, the slice's run 26 and
  the top's 57, beside the DRC draws.
- DRC draws, niced beside the runs above: 10 minutes each at the slice with 2
  cores, 31 to 38 minutes each at the top with 5 cores.

Not run or not judged
---------------------

- DRC samples windows; section DRC coverage gives how many were checked.
- The SRAM macros are black boxes in DRC and LVS, and their timing and power
  rest on a typical-only view, so SRAM path and power figures are estimates.
- Power was measured in the functional workload only.
- No stage frees test_mode for electrical repair after placement (run record
  "Top closure", section "Rebuilt on the release line").

CI
--

``.ci/run`` passed from a fresh clone at commit f19c8b9, which holds this
record but for the lines below, in 652 s on the machine's 15 cores with
nothing else running. The commits after it correct a comment in the ECO
script (see Clock reference) and add these lines.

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
