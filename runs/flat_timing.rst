Flat timing against the slice's views
=====================================

Release 1.0 closed the top's sign-off at +17.9 ps of setup on the path from
u_slice0/res_data[77] into u_collect.g_queue[0].u_fifo.entry_q[1][77], while
the project's flat timing read the same path at -7.5 ps. The top's sign-off
times the slices through their Liberty timing views; the flat check read both
netlists with every slice copy's parasitics.

Diagnosis
---------

The path was timed term by term in three sessions on the release 1.0 build
(func, SS): the top's sign-off session (slice view, sign-off's parasitics of
the top), a flat session on sign-off's parasitics of both levels, and a flat
session on the flow's parasitics of both levels, which the flat check read.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Term (ps)
     - view, sign-off RC
     - flat, sign-off RC
     - flat, flow RC
   * - clock at the slice's clk pin
     - 312.5
     - 313.4
     - 305.1
   * - slice clk pin to res_data[77], then to the first top repeater
     - 475.6
     - 469.5
     - 474.7
   * - arrival at the collector register
     - 1475.6
     - 1470.1
     - 1485.5
   * - required time
     - 1493.5
     - 1493.5
     - 1478.1
   * - slack
     - +17.9
     - +23.4
     - -7.4

On the same parasitics the view was 5.5 ps pessimistic, not optimistic. The
gap came from the parasitics: the flat check read the router's own
extraction, while sign-off extracts the layout afresh. With the same rules
file, the router's extraction gives the routed slice 45.6 pF of wire
capacitance and the top 142.0 pF, where sign-off's gives 42.1 pF and
132.9 pF. The slower wires lengthened the launch side of the path and
shortened the capture clock, 30.8 ps in all. The slice's views had been
written from the same router extraction, so they too read the slice slow.

Fix
---

- The slice's timing views are written from parasitics that OpenROAD
  extracts from the routed DEF with sign-off's rules, process corner and via
  resistances (flow/slice/view_parasitics.tcl). Its capacitance is that of
  sign-off's extraction to the last digit (42.0846 pF).
- The flat check reads sign-off's parasitics of each level and corner, as the
  hand-off does, instead of the router's.
- A new own check, ``make check-view-agreement``, times every port group of
  u_slice0 (upper row) and u_slice4 (lower row) through the view and flat, on
  sign-off's parasitics, and fails where the view reads a group more than 3 ps
  better than flat timing does. The functional groups are compared in func
  mode at SS (setup) and FF (hold), the scan ports in shift mode.

On the release 1.0 layout, the old and the new views compare with flat timing
as follows (worst view minus flat slack over both slice copies, in ps; a
positive figure means the view is optimistic).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Views
     - func SS, worst group
     - func FF, worst group
   * - router's extraction (release 1.0)
     - -1.4 (rst_n), down to -8.3 (job_* input)
     - +2.1 (bist_* and job_* input)
   * - sign-off's extraction
     - -0.07 (rst_n)
     - +0.13 (res_* output)

The scan ports read 13 to 24 ps apart in shift mode on that layout. Every such
path runs between a slice pin and a top port, and the two sessions took the
port budget from different reference registers: the view session from the
mean over the top's own registers, the flat session from the mean over every
register, the slices' included. The functional ports run from register to
register and do not see the reference. With both sessions on the top's
reference pin, the release 1.1 build reads every scan port group within
0.6 ps at SS and 0.12 ps at FF (record "Releases", section "Slice views
against flat timing").

The layout tool's timer
-----------------------

Flat timing used to run in the layout tool's timer, which
read adder paths inside the slice up to 18.6 ps slower than OpenSTA, the
timer of sign-off (release 1.1: +11.0 ps against +29.6 ps at u_slice7's
s1_magnitude[23], one OA331x1 arc at 65.1 ps against 59.5 ps). The cause was
found on the layout built from commit b93345b, with sign-off's parasitics
from runs of spmv_slice, spmv_slice_1ghz, spmv_engine and spmv_engine_1ghz
limited to timing.

Cause
~~~~~

The layout tool counts inputs of one gate that carry the same net as
switching together, and adds a delay and a slew to every arc from such an
input. OpenSTA and sign-off time each arc from its table alone, as the library
was characterized. Synthesis ties inputs together in the adders' AND-OR cells.
OA331x1 _38438_ in the slice, for example, has A1 and B1 on one net and A2 and
A3 on another.

The A1 rising arc of _38438_ was compared term by term in the delay
calculator's report of both timers, on the slice alone (func, SS, 1.0 GHz,
sign-off's parasitics). Both sessions read the same libraries, set up one
corner and applied a PVT scale factor of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Term
     - OpenSTA
     - layout tool
   * - input slew
     - 38.81 ps
     - 38.82 ps
   * - reduced load (pi model C1, C2, Rpi as printed)
     - 1.44, 0.02, 0.08
     - 1.44, 0.02, 0.08
   * - effective capacitance
     - 1.45 fF
     - 1.45 fF
   * - table delay
     - 53.57 ps
     - 53.57 ps
   * - inputs that switch together
     - none
     - +5.47 ps delay, +1.38 ps slew

Slew, load, parasitic reduction, library and corner agree, and only the
switching term differs. Over the slice's 400 worst setup endpoints in the same
session, the layout tool reads up to 26.2 ps slower than OpenSTA (2.6 ps on
average). The largest gap is at
u_mult_array.g_lane[1].u_row_sum.u_add23.s1_magnitude[17], +42.86 ps against
+69.01 ps, where the layout tool's worst path runs through two OA331x1, four
AO32x1 and one AO332x1 cell with tied inputs. With its switching term turned
off, the layout tool reads every one of the 400 endpoints within -0.08 to
+0.22 ps of OpenSTA (+68.95 ps at that register). The OpenSTA session reads
+27.49 ps worst, as the slice's 1.0 GHz sign-off run does.

The stream outputs' hold differs for a second reason. Their output delay
counts from a reference pin, and for hold the layout tool takes that pin's
late arrival less the reconvergence credit, where OpenSTA takes its early
arrival. At m_axis_tdata[8] (func, FF, 1.0 GHz) the data arrive at 411.29 ps
and 411.22 ps, and the required time is 316.15 ps in the layout tool against
304.36 ps in OpenSTA, so the layout tool reads the stream outputs 11.6 ps
lower (95.1 ps against 106.7 ps as timed). The switching term does not enter
here, since turning it off leaves that figure unchanged.

Fix
~~~

Flat timing runs in OpenSTA as sign-off times each level: both netlists, each
slice copy's parasitics by read_spef -path, on-chip variation with recovery,
removal and gated-clock checks, one session per grade, mode and corner. Its
verdict rests on OpenSTA. Every session is also timed in the layout tool, and
each result line gives that reading beside OpenSTA's, since it stays the more
pessimistic one. The view check compares the slice's views with flat timing
in OpenSTA. Both checks, the SRAM path check and the IR split now run at
0.9 GHz and 1.0 GHz, each on its own grade's sign-off runs.

Flat timing on the same build and parasitics, in ps (``make
check-flat-timing``; the hold and stream figures are equal in all three
modes, setup in func and mbist):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - layout tool (verdict before)
     - OpenSTA (verdict now)
     - sign-off of the level
   * - setup func, 0.9 GHz
     - +99.1
     - +99.1
     - +99.1 (engine)
   * - setup func, 1.0 GHz
     - +27.1
     - +27.5
     - +27.5 (slice)
   * - setup shift, 0.9 and 1.0 GHz
     - +187.8, +131.8
     - +188.0, +132.0
     - +188.0, +132.0 (engine)
   * - hold, both grades
     - +11.3
     - +11.3
     - +11.3 (engine)
   * - stream hold, mean over every register
     - +87.5
     - +99.0
     -
   * - stream hold, mean over the top's own registers
     - +95.1
     - +106.7
     -

Before this change the check took no grade, so its constraints fell back to
the 1.0 GHz period, and the 0.9 GHz grade was not flat-timed at all. The
worst setup path of the flat design at 0.9 GHz lies at the top, where the
switching term does not reach it, so both timers agree there. At 1.0 GHz the
slice's adder paths set the worst slack, and the gap is 0.4 ps on this
layout. The view check reads every port group within 0.35 ps of flat timing
at both grades.

The IR split could not be judged on this build, because the four sign-off
runs were limited to timing: it fails at both grades with "the ir check did
not run". The checks that read only the layout, the netlists or the RTL
(Vt share, routed layout, BIST cycles, scan shift, four-state controls) were
not run again.
