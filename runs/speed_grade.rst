=====================
1.0 GHz speed grade
=====================

The 1.0 GHz grade signs off the same layout of each level at a core period of
1.000 ns, with the stream budgets at 450 ps in and 500 ps out. The layouts of
release 1.2 were synthesized and repaired against 1.111 ns. This record reads
their paths at 1.0 ns, gives the change that closed both levels, and the
figures before and after at placement and on global routes.

Paths at 1.0 ns
===============

Release 1.2 was rebuilt here from commit 4e9b310 with an empty build folder,
and its placed and globally routed stages were timed at 1.0 ns with the
constraints of the grade (``make stage-timing CORE_PERIOD_PS=1000``). A
placed stage is timed with ideal clocks on placement estimates. A stage with
its tree is routed globally in the same session and timed on those routes
with the tree propagated, before the repair that the route stage makes.

At the slice, the worst paths were the lanes' row-sum adders and the
significand products, as the plan expected::

  stage 7_detail_place period 1000 ps: wns -41.3 ps, tns -5789.0 ps, failing endpoints 357
  path -41.3 ps u_mult_array.g_lane[1].u_row_sum.u_add01.sum[28] -> u_mult_array.g_lane[1].u_row_sum.u_add_row.s1_magnitude[25]
  path -36.3 ps u_row_issue.lane_values[115] -> u_mult_array.g_lane[1].g_column[3].u_mul.s1_sig_product[14]
  stage 8_cts period 1000 ps: wns -117.4 ps, tns -27233.2 ps, failing endpoints 465
  path -117.4 ps u_mult_array.g_lane[0].g_column[3].u_mul.product[13] -> u_mult_array.g_lane[0].u_row_sum.u_add23.s1_magnitude[18]

At the top, the collector's arbiter and the s_axis_tready output were
short::

  stage 7_detail_place period 1000 ps: wns -4.9 ps, tns -14.4 ps, failing endpoints 4
  path -4.9 ps u_collect.g_queue[7].u_fifo.used_q[0] -> u_collect.arb_data_q[72]
  stage 8_cts period 1000 ps: wns -33.7 ps, tns -143.6 ps, failing endpoints 10
  path -33.7 ps u_collect.g_queue[4].u_fifo.used_q[1] -> u_collect.arb_data_q[49]
  path -22.0 ps u_dispatch.run_valid_q[1] -> s_axis_tready

None of these paths is long in logic for 1.0 ns. Each was mapped and sized
for 1.111 ns, and the repairs stop once a path meets the period that they are
given, so at 1.0 ns every path that met 1.111 ns with less than 111 ps in hand
fell short. The slice's synthesis at 1.0 ns reads -83.1 ps on ideal clocks
and fan-out wires before any repair, close to the plan's -82 ps.

Change
======

The constraints now take the grade's period, and the flow closes at the
faster grade. Synthesis maps for 1.0 ns from RVT and LVT, and each repair
after placement, the tree and global routing sizes cells and swaps RVT for
LVT on the paths that miss it. SLVT stays in the clock tree. No RTL changed,
so every latency and the summation order of the accumulators are those of
release 1.2, and the interleaved accumulator was not needed.

The first whole runs of both tops at this layout failed electrical alone,
in every mode and at both grades::

  fail slew/func/SS: 4 pins over; worst _15567_/A1 0.3473 ns (at most 0.32), _15777_/B1 0.3396 ns (at most 0.32)

The pins are the loads of an INVx1 off the test_mode input buffer, which
drove 21 fF at 339 ps. The net is constant under every mode's case analysis,
and the router's timer gives a constant net a slew of 63 ps where sign-off's
gives 339 ps, so the electrical repair, which held test_mode at 0, left it.
The electrical repair after the tree and in the ECO now frees test_mode
(timing repair still holds it at 0). The top's extraction for the ECO also
gives the cuts the resistances that sign-off's extraction uses, as the
slice's view extraction does. A trial build then passed sign-off's electrical
check at 1.0 GHz with setup +38.0 ps and hold +11.2 ps.

A release candidate at commit 8530c10 then signed off at all four
configurations (slice +27.5 ps, top +38.0 ps at 1.0 GHz), but the project's
floorplan check on the routed slice read::

  FAIL  utilization slice      54.2% (4845 of 8931 um2, routed limit 54%)

Synthesis and repair at 1.0 ns take some 60 um2 more than at 1.111 ns
(release 1.2's routed slice had 4,778 um2, 53.5%). Three changes were tried
on the slice alone. Synthesis at 1.111 ns with repair at 1.0 ns grew the
slice to 5,040 um2, because repair then upsized far more. BUFx2 port buffers
in place of BUFx3 saved area but left a func-mode setup miss of 5.6 ps.
Repairing hold to 6 ps over the 10 ps uncertainty in place of 10 ps gave
4,822 um2 (54.0%), with setup +18.7 ps and hold +8.0 ps by the flow, and was
kept (commit 8a7ac70).

The top built on that slice was synthesized again, since the slice's views
changed, and its sign-off at 1.0 GHz failed setup by 18.8 ps in func and
mbist::

  u_slice3/bist_fail[1] (spmv_slice)  406.52  717.75
  rebuffer1347/Y (BUFx2_ASAP7_75t_R)   84.87  841.83
  load_slew20809/Y (BUFx2_ASAP7_75t_R) 85.99  927.82
  ...
  u_ctrl.bist_result[16]/D                   1391.88
  -18.82   slack (VIOLATED)

The BIST result path crosses the upper slice row through eight repair
buffers. The flow had repaired it to zero on global routes, and detailed
routing took the rest. The route stage and the ECO now repair setup with 30
ps in hand (commit 833f051), after which the flow reads +32.0 ps at the end
of the ECO.

Before and after
================

Setup at SS in func, from ``make stage-timing`` on each build. Before is
release 1.2 at 1.0 ns, after is the 1.0 GHz flow of release 2.0 (commit
833f051, whose placed and globally routed stages equal those of 8a7ac70).

.. list-table::
   :header-rows: 1

   * - Level, stage
     - WNS before (ps)
     - TNS before (ps)
     - Failing before
     - WNS after (ps)
     - TNS after (ps)
     - Failing after
     - SLVT after
   * - spmv_slice, placed
     - -41.3
     - -5,789.0
     - 357
     - +51.2
     - 0
     - 0
     - 0 of 31,185 cells
   * - spmv_slice, tree routed globally
     - -117.4
     - -27,233.2
     - 465
     - +9.2
     - 0
     - 0
     - 157 of 32,001 (0.5%)
   * - spmv_engine, placed
     - -4.9
     - -14.4
     - 4
     - +1.2
     - 0
     - 0
     - 0 of 25,326 cells
   * - spmv_engine, tree routed globally
     - -33.7
     - -143.6
     - 10
     - -16.9
     - -16.9
     - 1
     - 186 of 26,777 (0.7%)

The SLVT share before was the same (163 and 185 tree buffers, 0.5% and
0.7%). The globally routed figures are taken before the route stage's own
repair, which then brings the slice to +10.0 ps and the top to +7.3 ps on
its global routes (the top's repair aims at 30 ps in hand and stops short
of it). The top's one
failing endpoint there is s_axis_tready, from u_dispatch.run_valid_q[7].

Sign-off
========

The release 2.0 build (commit 833f051, ``runs/release.rst``) reads, by
sign-off and by the project's flat check in OpenSTA:

.. list-table::
   :header-rows: 1

   * - Figure at SS (setup) and FF (hold)
     - 0.9 GHz
     - 1.0 GHz
   * - spmv_slice setup, hold
     - +138.6, +7.2 ps
     - +27.6, +7.2 ps
   * - spmv_engine setup, hold
     - +92.2, +11.3 ps
     - +31.2, +11.3 ps
   * - flat setup in func, hold
     - +92.2, +7.2 ps
     - +27.6, +7.2 ps
   * - SLVT share, slice and top
     - 0.5%, 0.6%
     - same layout

The path classes that the plan named read as follows at 1.0 ns, in OpenSTA
on the release build's sign-off netlists and parasitics (the worst path
found with ``-from``, ``-through`` and ``-to`` by class). The top reads the
slice by its view, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Path class
     - Plan, at 1.0 ns
     - Release 2.0
   * - accumulator loop, u_accum.g_row[*] acc to acc
     - -71 ps
     - +34.1 ps
   * - row sum into the accumulator
     - -75 ps
     - +27.6 ps (the slice's worst path)
   * - lanes' significand product
     - -82 ps
     - +42.4 ps
   * - row-sum adders
     - -82 ps
     - +37.3 ps
   * - u_slice0/res_data[66] into collector queue 0
     - -42.7 ps
     - +190.7 ps
   * - m_axis_tready into the collector
     - -3 ps
     - +31.6 ps (the top's worst path; sign-off +31.2 ps)
   * - s_axis_tready output
     - +15.6 ps
     - +57.0 ps (sign-off)

Hold at FF is +7.2 ps at the slice (a scan path into the result
registers) and +11.3 ps at the top, positive in every mode. The clock's
insertion is 523.8 ps and its skew 53.2 ps across both levels (flat, SS),
within 595 ps and 100 ps at both grades.

The res_data[66] route reads far better than the plan's figure (+68.3 ps at
1.111 ns on release 1.2), whose source run was not taken again here. At
release 2.0 it was read through the slice's view only, and its flat reading
was not taken by class.
