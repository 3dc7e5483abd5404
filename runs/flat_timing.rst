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

SRAM read paths in OpenSTA
--------------------------

The SRAM path check timed the slice in the layout tool alone. It now times
each grade in OpenSTA as the slice's sign-off does: the routed slice netlist,
sign-off's SS parasitics of that grade's run, the functional constraints at
the grade's period, on-chip variation, and recovery, removal and gated-clock
checks. The same script runs in the layout tool beside it, and OpenSTA's
reading decides, as in flat timing. The OpenSTA session reads the slice's
worst setup slack at 138.56 ps and 27.56 ps, which is the figure of the
slice's sign-off runs at 0.9 GHz and 1.0 GHz (0.13856 ns and 0.027559 ns).

The figures below were read on the release 2.0 databases (commit 88e2c33)
with the parasitics of its sign-off runs, in ps (``make check-sram-paths``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 0.9 GHz, OpenSTA
     - 0.9 GHz, layout tool
     - 1.0 GHz, OpenSTA
     - 1.0 GHz, layout tool
   * - worst read path (verdict), u_val0 rd_out[91]
     - 276.6
     - 276.7
     - 165.6
     - 165.7
   * - worst address or control pin, u_val0 addr_in[5]
     - 697.6
     - 697.6
     - 586.6
     - 586.6
   * - worst capture outside the collars
     - 721.2
     - 721.2
     - 610.2
     - 610.2
   * - worst setup of the whole slice
     - 138.6
     - 137.5
     - 27.6
     - 26.5

Both timers pass the specification's 60 ps at both grades, and the layout
tool's reading is the one that release 2.0 recorded (276.7 ps and 165.7 ps)::

   PASS  0.9 GHz sram read paths 276.6 ps at u_val0.g_sram.u_sram.u_macro/rd_out[91] to u_val0.fail$_DFF_P_/D, limit 60 ps, capture outside the collars 721.2 ps (estimate, typical SRAM view derated 10%); layout tool 276.7 ps
   PASS  1.0 GHz sram read paths 165.6 ps at u_val0.g_sram.u_sram.u_macro/rd_out[91] to u_val0.fail$_DFF_P_/D, limit 60 ps, capture outside the collars 610.2 ps (estimate, typical SRAM view derated 10%); layout tool 165.7 ps

Every macro's worst read path ends in its collar's sticky fail register,
through the comparator. Functional mode still times that path, because the
compare enable comes from a register and not from the held BIST select. The
functional captures (u_window.line, u_window.x_captured and
u_fetch.captured) have about 445 ps more slack. The verdict stays on the worst
read path, collar included, and the result line gives the capture beside it.

Where the timers differ
~~~~~~~~~~~~~~~~~~~~~~~

The read paths of u_desc and u_val1 differ by 0.7 ps, the others by at most
0.1 ps (1.0 GHz, the same at 0.9 GHz).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Macro
     - read, OpenSTA
     - read, layout tool
     - clk pin, OpenSTA
     - clk pin, layout tool
   * - u_desc
     - 325.83
     - 326.56
     - 199.66
     - 198.94
   * - u_val0
     - 165.60
     - 165.70
     - 200.69
     - 200.68
   * - u_val1
     - 181.06
     - 181.70
     - 200.48
     - 199.75
   * - u_xbuf0
     - 296.66
     - 296.67
     - 200.26
     - 200.24
   * - u_xbuf1
     - 340.96
     - 340.98
     - 200.69
     - 200.68

The difference lies in the last clock buffer before the macro's clk pin
(BUFx12f u_desc.g_sram.u_sram.u_macro_clock4675 and
u_val1.g_sram.u_sram.u_macro_clock4677). Both
timers reduce its net to the same pi model, with 0.015 fF at the driver,
95 ohm and 25.2 to 25.3 fF at the far end, which is almost all the macro's
25 fF clk pin. OpenSTA takes the whole far-end capacitance as the effective
load (25.175 fF), where the layout tool shields it to 22.457 fF (rising). The
buffer then reads 26.53 ps with a 28.64 ps slew in OpenSTA and 25.46 ps with
26.19 ps in the layout tool, so OpenSTA launches the reads of u_desc and
u_val1 0.72 ps later and reads their address pins 0.46 ps and 0.71 ps
better. At the other three macros the driver end holds 0.058 to 0.075 fF,
and the two timers' effective loads agree within 0.06 fF. The address and
control pins differ by at most 0.71 ps either way. The port clk splits its first stage differently in the two reports
(11.84 ps against 9.22 ps at the port), but both reach clkbuf_0_clk/Y at the
same time.

Fault tests
~~~~~~~~~~~

``make test-own-checks`` now gives the check a slack under the limit, a
passing OpenSTA reading beside a failing layout reading (PASS, OpenSTA
decides), a missing layout reading, a session of the other grade and a macro
without a slack. On the build (``tests/checks/test_builds.py``), 250 ps of
setup uncertainty fails the 1.0 GHz line at -49.4 ps (layout tool -49.3 ps),
and a missing parasitics folder fails the 0.9 GHz line with the missing SPEF
named. The other own checks are unchanged and were not run again.

The ld_* inputs of u_slice0 at FF
---------------------------------

The view check reads the ld_* inputs of u_slice0 at FF 2.73 ps apart from
flat timing at both grades, the widest of any group (release 2.0 databases,
commit 88e2c33). The view reads the less slack, 69.79 ps against 72.52 ps, so
the gap is pessimistic. The check fails only where a view reads a group more
than 3 ps better than flat timing, and its worst figure in that session stays
+0.16 ps. Both sessions time the same hold path, from
g_column[0].u_column.slice_ld_kind[1] through u_slice0/ld_kind[1], which in
the flat design ends at u_slice0/u_load.desc_wdata[59]. The terms of that
path at 0.9 GHz (1.0 GHz gives the same hold figures), in ps:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Term
     - view
     - flat
   * - data at the slice pin (flat: at the first buffer inside)
     - 349.52, slew 36.18
     - 349.59, slew 36.22
   * - clock at the slice's clk pin (flat: at clkbuf_0_clk/A)
     - 217.09, slew 93.86
     - 219.26, slew 99.99
   * - reconvergence pessimism, uncertainty
     - -14.25, +10.00
     - -14.25, +10.00
   * - hold seen from the slice pin
     - 66.89 (view table)
     - 64.16 (137.96 clock + 6.21 hold - 80.01 data)
   * - slack
     - 69.79
     - 72.52

The arrival and slew at the pin, the load that the pin puts on the top's
INVx1 (19.44 ps against 19.42 ps), the clock reference and the reconvergence
credit agree, and the clock inside the slice agrees as shown below. The whole
gap lies in the view's hold table for ld_kind[1], a hold_rising check whose
lookup at a clock slew of 93.86 ps and an input slew of 36.18 ps gives
66.89 ps.

To see how the table was made, the slice was timed alone at FF in both
timers, as the view writer times it: sign-off's FF parasitics, the slews of
the view session at clk and ld_kind[1], no input delay, the constraints'
derates and no hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Term (ps)
     - OpenSTA
     - layout tool
   * - clock from clk to desc_wdata[59]
     - 137.88
     - 137.88
   * - data from ld_kind[1] to desc_wdata[59]/D
     - 80.02
     - 77.42
   * - of which AO32x1 _51842_, B2 falling to Y
     - 18.15
     - 15.53
   * - slew at D
     - 6.71
     - 5.27
   * - register hold
     - 6.21
     - 6.46
   * - hold seen from the slice pin
     - 64.07
     - 66.92

The layout tool comes within 0.03 ps of the view's 66.89 ps, and OpenSTA
within 0.09 ps of flat timing. The slice's views are written by the layout
tool (flow/slice/views.tcl), so they carry its reading. The layout tool's delay
report shows the cause on the last gate before the register, where it counts
inputs as switching together and adds -2.75 ps of delay and -0.65 ps of slew
to the falling arc. This is the switching term that makes the layout tool
read such gates slower on max paths (section "The layout tool's timer"). On
min paths it is negative, so the gate reads faster, by 2.62 ps after the
early derate. On _51842_, A2 and A3 share net _06541_, while A1 and B2
come from net _28251_ through a buffer (rebuffer647) and an inverter
(rebuffer644). The layout tool adds the term to the arcs from A1, A2, A3 and
B2 and none to the arc from B1.
The faster data path and the sharper slew at D, which raises the register's
hold by 0.25 ps, make the table 2.85 ps higher than OpenSTA's reading. The
same table serves ld_kind[1] of every slice copy, but at u_slice4 another pin
sets the group's worst slack, and there the two sessions are 0.21 ps apart.

Sign-off writes one extraction for all three corners (the slice's SS, TT and
FF parasitics are identical), so the parasitics play no part. No other term
of the path differs by more than 0.1 ps.

Fix, not applied
~~~~~~~~~~~~~~~~

The views would agree with sign-off's timer if they were written with the
switching term off. That is a setting of the layout tool, so it belongs in
the layout's view step and in tools/, not in the check, and the tolerance
stays at 3 ps. The FF and SS views were written again in a scratch folder
from the release's database and view parasitics, once with the view script
as it stands, which gave the release's views byte for byte, and once with
the term off. The view sessions then compare with flat timing as follows
(view minus flat slack, in ps).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Session
     - release views
     - views without the term
   * - func FF, u_slice0 ld_* input, both grades
     - -2.73
     - +0.15
   * - func FF, every group, both grades
     - -2.73 to +0.16
     - -0.14 to +0.21
   * - func SS, u_slice4 job_* input, 0.9 GHz
     - -0.61
     - -0.22
   * - func SS, every group, 0.9 GHz
     - -0.61 to +0.16
     - -0.33 to +0.16

Most of the 0.61 ps of u_slice4's job_* inputs at SS, the widest gap after
ld_*, came from the same term. The release's views err on the safe side, and
changing them changes what the top's sign-off reads, so the change waits for
the next slice build, with a new sign-off run of spmv_engine and
spmv_engine_1ghz. Neither the shift sessions, the 1.0 GHz SS session nor the
TT view were tried with the term off.
