=====================================
Top level, first pass to GDS
=====================================

The top was built from the current RTL and the views of the routed slice
(123.93 x 115.02 um), through the clock tree, routing, fill and the merged GDS,
and judged by the sign-off command, first in its layout and timing groups and
then whole. The outline
is 530.874 x 267.84 um: four slice columns with channels of 217 sites
(11.718 um), two slice rows with a channel of 44 rows (11.88 um), and the strip
of 96 rows.

Clock trunk
===========

The first trunk gave every slice pin a buffer of its own and was estimated on
M4 to M7. It reached the slice pins at 492 ps (SS, mean of early and late), and
the strip branch needed 12 pads to trail the pins by the slice's 185.5 ps:

.. code-block:: text

   strip mean 522.5 ps, slice pins lead by -157.6 -155.0 ... -150.1 ps
   SS both levels: insertion 747.2 ps, skew 27.7 ps between mean arrivals

The trunk nets were then kept to M6 and M7 with double width and spacing, the
per-slice buffers were dropped so that each hub drives its two slice pins, and
the pads are chosen on global routes, because placement estimates price the
wide trunk about 40 ps slow. On the extracted layout the pins now arrive at 276
to 310 ps (mean of early and late) and the strip branch holds four pads.

Repair after global routing
===========================

On global routes, electrical repair buffered every net into or over a slice
against crosstalk, which no limit asks for, and the clock lost its balance:

10,428 buffers went into 9,013 nets, and the flat figures at SS became an
insertion of 890.7 ps and a skew of 136.7 ps between mean arrivals.

The same global routes break no slew, load or fanout limit, so electrical
repair now runs only on placement, and every clock net and trunk cell is held
out of repair. Setup repair with the scan enable free had chased all 4,671 scan
flops at the core clock (WNS -319 ps from scan_en), so setup is repaired mode
by mode and hold with the test inputs free.

Routing
=======

Two faults stopped the detailed route. The column pitch was not a whole number
of M5 tracks, so the pins of three slice columns had no access point
(DRT-0073, 1,434 pins). The channels went from 222 to 217 sites. The router
then stayed near 1,930 markers, all of them Fixed Spacing on M5 at the lower
row's pins, because the platform's M6 tracks pass 24 nm inside those pins and
the via landing reached 3 nm past the pin edge. The floorplan now chooses the
M6 track offset (0.028 um) that keeps 36 nm inside the pins of both rows, and
the route ends clean.

Sign-off findings
=================

The layout and timing groups failed on two items, both fixed in the last pass:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 4 pins over; worst u_slice5/bist_en 0.4241 ns (at most 0.3199)
   FAIL  slack        fail hold/shift/SS: -0.070413 ns, scan_in[112] to u_perf.span_q[23]$_DFFE_PP_/SI

The BIST select nets are constant under the functional constraints and were
never buffered, so they are freed for electrical repair. The scan inputs were
cut in the functional modes, and that cut stayed in the session when the shift
constraints were read, so hold was never repaired on them. The functional
modes' exceptions at the scan ports are now taken back before a shift-mode hold
repair. The whole run then listed the cut scan inputs as unclocked crossings
into the slices' scan inputs, so the functional modes give them the shift
period (a multicycle of nine core periods) in place of the cut.

Static drop
===========

The analysis joins the via stacks to a slice only where a slice pin shape has
top-level metal. The slice view also lists its M1 and M2 rails as supply pins,
so each slice was joined at one point and drew its whole current there
(PSM-9101). With a copy of the view whose supply pins are its M5 straps alone,
the drop falls from 22.1 to 12.9 mV. The strip then limits it, 17 to 43 um from
the nearest row of feed points, and M9 at half the pitch brings it to 8.0 mV.
The flow's analysis now reads such a run-time copy of the view. The feed points
are the top's supply pins on M9, so sign-off feeds the grid at the same places.
Sign-off found 3.5 mV (0.50 %), but at 10.9 mW, since the slice's own run has
no power figure yet and the slices drew nothing there.

Whole run
=========

The whole run on the judged build ended in SIGNOFF FAIL with 24 checks passed.
The judged build is kept in build/flow/spmv_engine/judged. The deck failed on
two rules:

.. code-block:: text

   fail rule/M6.W.2: 1730 of 'Max. vertical width of M6 : 640nm' at (119.29, 249.00) ...
   fail rule/M4.S.2: 24 of 'Min. horizontal spacing between M4 : 40nm' at (347.39, 208.99) ...

The M6 markers are the pads of the M5 to M8 via stacks, eight cuts tall under
each M8 strap. The stacks now keep to three rows of cuts, whose M6 pads are
0.454 um tall. The M4 markers lie inside the upper slices, at the same place in
each (76.1 um across the slice, at the pin edge of xbuf0), and belong to the
slice's own layout. Structure, crossings, levels, goals and record fail on
entries of the configuration, the RTL and the slice's own run, not on the
layout. With the scan inputs on a multicycle, crossings no longer lists the
scan inputs, and slack, sdc, exceptions and constrained pass again.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Judged build
     - Last build
     - Limit
   * - router violations
     - 0
     - 0
     - 0
   * - setup WNS, func SS (ps)
     - 84.3 (sign-off)
     - 45.7 (flow), 28.3 (flat)
     - 0
   * - hold WNS, FF (ps)
     - 8.4 (sign-off)
     - 10.7 (flow), 8.2 (flat)
     - 0
   * - insertion, SS, flat (ps)
     - 543.6
     - 504.7
     - 595
   * - skew between late arrivals, flat (ps)
     - 56.3
     - 37.3
     - 100
   * - static drop
     - 0.50 % (sign-off, no slice power)
     - 1.75 % (flow)
     - 2.0 %
   * - strip utilization
     - 27.1 %
     - 27.1 %
     -

The first clean route had failed sign-off on hold in shift mode (-70.4 ps at
scan_in[112]) and on slew at the BIST select pins (0.424 ns against 0.32 ns).
Its flow estimate of the drop was 3.16 %. The three-row via stacks raise the
flow's drop from 8.0 to 12.2 mV.

Not checked on the last build: DRC and the rest of the whole run. Its layout
and timing groups were started again in build/signoff/spmv_engine.layout. Also
unchecked: the drop at the slices' own power, which their run does not yet
report, and the levels check, which needs a passing whole run of the slice.

Second whole run
================

The last build (three-row via stacks, scan inputs on the shift period in the
functional modes, tie buffers taken off the top's scan outputs, and the
crossing and structure entries of the configuration) was judged whole at
commit 181ded4 with ``signoff run signoff/spmv_engine.toml --record``. Every
check read before this record was written passed except the drop::

   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.1577 % (at most 2), 22.1 mV at u_slice4 (85.639, 83.673)
           fail drop/VSS: 4.2797 % (at most 2), 30 mV at u_slice4 (85.818, 83.725)

With each slice now drawing the 37.68 mW of its own run, the drop is worst at
the slices' supply pins, which the abstract gives as the M1 and M2 rails as
well as the M5 straps; each slice is then joined to the mesh at one point. The
abstract must list its M5 straps alone, as the flow's own analysis does with
a run-time copy (1.75%). The whole run ended::

   SIGNOFF FAIL spmv_engine (not signed off): 25 passed; failed: ir, drc, levels, goals
   fail rule/M4.S.2: 24 of 'Min. horizontal spacing between M4 : 40nm' at (483.04, 175.19) ...
   fail spmv_slice: build/signoff/spmv_slice/report.json says FAIL
   fail bench_mult_slots_per_cycle: 64 (at least 126)

The three-row via stacks cleared every M6 width marker. The M4 markers lie
inside the slices, 38 nm from the pin shapes of the stacked x-buffer macros,
and belong to the slice's layout; the slice's own deck sampled windows that
miss them. The level check read the slice's run on the build before its top
row was left out, and the goal is the locked bar for ROWS = 4.

The project's flat timing on the same build (``make check-flat-timing``):

.. code-block:: text

   PASS  setup func SS          WNS 29.3 ps, TNS 0.0 ps
   PASS  setup mbist SS         WNS 29.3 ps, TNS 0.0 ps
   PASS  setup shift SS         WNS 201.5 ps, TNS 0.0 ps
   PASS  hold func FF           WNS 8.5 ps, TNS 0.0 ps
   PASS  hold mbist FF          WNS 8.5 ps, TNS 0.0 ps
   PASS  hold shift FF          WNS 8.5 ps, TNS 0.0 ps
   PASS  clock insertion        508.1 ps over 46512 flops, limit 595 ps
   PASS  clock skew             38.2 ps, limit 100 ps

The shift-mode hold miss of the earlier build (-45.2 ps from scan_in[112]) is
gone with the shift-mode hold repair on the scan inputs.
