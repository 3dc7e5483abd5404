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
