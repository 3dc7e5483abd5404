Hold at SS across the hierarchy
===============================

The specification signs off setup at SS and hold at SS and at FF. Inside
each level, sign-off has always timed hold at both corners. Across the slice
boundary, though, the project's own timing checks had measured hold at FF
only: flat timing wrote hold figures in its FF sessions alone, the check of the
slice views against flat timing compared min paths at FF alone, and the
hand-off timing check compared hold at FF alone with the sign-off run. Hold at
SS across the boundary was timed only by the top's sign-off, through the
slice's Liberty view, and that view had been compared with flat timing for
max paths at SS and min paths at FF. The 5% derate acts on about 524 ps of
clock insertion at SS against about 330 ps at FF, so a path whose launch and
capture clocks part early loses most at SS. The slice boundary paths are such
paths, and the top's first whole run had its worst hold item at SS (shift,
-70.4 ps, scan_in[112] to u_perf.span_q[23]/SI, record "Top level, first pass
to GDS", section Sign-off findings).

Change
------

- Flat timing writes hold figures in every session at both corners, and
  reads the stream outputs' hold under its three clock readings at SS as well
  as at FF. Its result script judges hold at SS and at FF in func, mbist and
  shift at both grades.
- The view check times min paths at SS beside max paths at SS and min paths
  at FF, and judges each side of each session on its own.
- The hand-off timing check times setup and hold at SS and hold at FF, each
  against the figure of the grade's sign-off run.

Each script fails on a bad input: generated results in which only hold at
SS is negative, missing or 17.5 ps apart from sign-off fail the result and
hand-off tests, and those tests fail on the scripts before this change. On the
builds, flat timing with 500 ps of hold uncertainty added fails hold at SS
and FF, the view check whose view sessions lose the hold uncertainty fails
hold at SS and FF, and hand-off constraints with 200 ps of hold uncertainty
fail hold at SS and FF. On this build the three hold and view cases of
``make test-own-checks-builds`` and all nine of ``make test-handoff-builds``
were run and pass; the other own-check build cases were not run again.

Runs
----

On a replaced machine with an empty build folder, ``make -j3
signoff-spmv_engine signoff-spmv_engine_1ghz signoff-spmv_engine_eco
signoff-spmv_engine_eco_1ghz SIGNOFF_CORES=5 THREADS=4`` started at commit
ab60d41 and rebuilt the slice, the released top and the ECO stage by the
unchanged scripts, then ran all six whole runs. The commits after ab60d41
change only the own checks, their tests and documents, which no whole run and
no layout stage reads. The routed DEFs came out as released::

   e80da48751aac2a8...  build/flow/spmv_slice/final.def
   6b293a18c1f24b4f...  build/flow/spmv_engine/final.def
   d55ed0dc4d323cc2...  build/flow/spmv_engine_eco/final.def

All six configurations gave SIGNOFF PASS (slices 28 passed, tops 30 passed,
the ECO configurations with frozen passing), with figures equal to release
2.1's, so runs/signoff.csv did not change. ``make own-checks``, ``make
own-checks-eco`` and ``make handoff`` then ran at commit e29b2be: 93 lines,
all PASS, on each top layout, and the hand-off check passed.

Results
-------

Hold at SS holds everywhere with wide margins, so no layout changed and no
repair was needed. The worst flat hold at SS is inside the slice, a scan path
between two result registers that the slice's own sign-off reads the same::

   PASS  0.9 GHz hold func SS   WNS 30.6 ps, TNS 0.0 ps; layout tool WNS 30.6 ps, TNS 0.0 ps
   PASS  0.9 GHz hold shift SS  WNS 30.6 ps, TNS 0.0 ps; layout tool WNS 30.6 ps, TNS 0.0 ps
   PASS  0.9 GHz hold func FF   WNS 7.2 ps, TNS 0.0 ps; layout tool WNS 7.2 ps, TNS 0.0 ps
   path: u_slice0/u_result.res_data[81] to u_slice0/u_result.res_data[109]/SI (func, SS)

The slice boundary paths, as the view check reads them flat through u_slice0
and u_slice4, keep at least 104.2 ps of hold at SS on the released top
(shift, u_slice4 scan_in; 108.9 ps in func at the u_slice0 job_* outputs) and
104.6 ps on the ECO top (func, u_slice0 job_* outputs), against 21.5 ps and
21.7 ps at FF (shift, u_slice4 scan_in). The views agree with flat timing
within 0.69 ps for min paths at SS (u_slice4 ld_* inputs, view the higher) and
0.17 ps at FF, on both layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Hold, worst slack (ps)
     - SS
     - FF
     - Before this change
   * - flat, released top, func, mbist and shift, both grades
     - +30.6
     - +7.2
     - FF only
   * - flat, ECO top, func, mbist and shift, both grades
     - +30.6
     - +7.2
     - FF only
   * - stream outputs, flat, worst of the three readings
     - +221.7 (released), +221.9 (ECO)
     - +92.1 (released), +92.4 (ECO)
     - FF only
   * - slice boundary, flat, worst port group of u_slice0 and u_slice4
     - +104.2 (released), +104.6 (ECO)
     - +21.5 (released), +21.7 (ECO)
     - FF only
   * - sign-off, slice, every mode
     - +30.6
     - +7.2
     - both corners
   * - sign-off, released top, every mode
     - +42.6
     - +11.3
     - both corners
   * - sign-off, ECO top, every mode
     - +42.0
     - +10.5
     - both corners
   * - hand-off constraints alone, ECO top
     - +42.0
     - +10.5
     - FF only

The hand-off timing check reads every level, grade and mode within 0.01 ps
of sign-off at SS for setup and hold and at FF for hold. The first whole run's
miss at SS came from scan inputs that the flow never repaired for hold in
shift mode, and was fixed in that record's last pass.

CI
--

``.ci/run`` in a fresh clone at commit 95cff85, with an empty HOME and no
other environment but PATH, on the idle machine: passed, ``ci took 1021 s on
15 cores``. Release 2.1's run of the same parts took 1,713 s on another
machine of the same kind.

Not checked
-----------

Hold at TT is timed by sign-off inside each level and not by the own checks,
since the specification names SS and FF. The view check reads two of the
eight slice copies, one in each row.
