Runs
====

One line per run that reached a stage worth recording. WNS and TNS are setup
at SS with the functional constraints, 5% OCV and 35 ps uncertainty; hold is
at FF once clock trees exist. Area is the standard-cell area at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice-place-1
     - 07a8a60
     - spmv_slice, ROWS = 2
     - detailed placement
     - +47.7
     - 0
     - not timed
     - not routed
     - not routed
     - 4,865 (65.1% of the rows)
     - accumulator_loop, trial_synthesis
   * - top-place-1
     - 494996e
     - spmv_engine
     - detailed placement
     - +20.5
     - 0
     - not timed
     - not routed
     - not routed
     - 3,974 in the strip (27.0%)
     - top_place
   * - slice-route
     - f5f10d4
     - spmv_slice, ROWS = 2
     - GDS and whole sign-off
     - +43.6
     - 0
     - +9.5
     - 17 edges, within raw capacity
     - 0 router, 0 beyond stock
     - 4,753 (53.1%)
     - slice_route
   * - top-route-1
     - judged build
     - spmv_engine
     - GDS and whole sign-off
     - +84.3
     - 0
     - +8.4
     - 0% over capacity
     - 1,754 (M6 via pads, M4 in the slice)
     - 3,650 in the strip (27.1%)
     - top_route
   * - top-route-2
     - 181ded4
     - spmv_engine
     - GDS and whole sign-off
     - +29.3 (flat)
     - 0
     - +8.5 (flat)
     - 0% over capacity
     - 24 (M4 in the slice)
     - 3,650 in the strip (27.1%)
     - top_route
   * - slice-route-2
     - f0a341d
     - spmv_slice, ROWS = 2
     - GDS and whole sign-off
     - +42.0
     - 0
     - +10.5
     - within raw capacity
     - 0 router, 0 beyond stock
     - 4,742 (53.8%)
     - slice_route
   * - slice-route-3
     - 5e94bb1
     - spmv_slice, ROWS = 2
     - GDS, ECO and whole sign-off: PASS
     - +28.8
     - 0
     - +14.8
     - 64 edges, within raw capacity
     - 0 router, 0 beyond stock
     - 4,755 (53.9%)
     - slice_closure
   * - top-strip
     - a003550
     - spmv_engine
     - global route of the placed top, strip of 68 to 96 rows
     - not timed
     - not timed
     - not timed
     - 1,203 at 88 rows (1,063 at 96, 3,482 at 68)
     - not routed
     - 3,321 in the strip (26.9%) at 88 rows
     - top_closure
   * - top-route-3
     - 04619c3
     - spmv_engine
     - GDS after the ECO stage, sign-off but drc
     - +37.5 (sign-off, mbist), +25.0 (flat)
     - 0
     - +10.8 (sign-off), +7.3 (flat)
     - 955 at the routing stage
     - 0 router, deck not run
     - 4,420 in the strip (35.8%)
     - top_closure
   * - signoff-clean-1
     - ffd2a1e
     - spmv_slice
     - fresh clone, GDS and whole sign-off: PASS
     - +28.8
     - 0
     - +14.8
     - 0 router violations
     - 0 beyond stock (36 of 156 windows)
     - 4,755 (53.9%)
     - release
   * - signoff-clean-1
     - ffd2a1e
     - spmv_engine
     - fresh clone, GDS and whole sign-off: OPEN (ir 3.18%, 4.30%); flat hold -1.0 ps
     - +71.2 (sign-off), +3.9 (flat)
     - 0
     - +11.1 (sign-off), -1.0 (flat)
     - 0 router violations
     - 0 beyond stock (292 of 1,458 windows)
     - 4,102
     - release
   * - release
     - 83b6487
     - spmv_slice
     - fresh clone, GDS and whole sign-off: PASS
     - +28.8
     - 0
     - +14.8
     - 0 router violations
     - 0 beyond stock (36 of 156 windows)
     - 4,755 (53.9%)
     - release
   * - release
     - 83b6487
     - spmv_engine
     - fresh clone, GDS and whole sign-off: OPEN (ir 2.20%, 2.32%); flat setup -7.5 ps, hold -2.8 ps
     - +17.9 (sign-off), -7.5 (flat)
     - 0 (sign-off), -14.8 (flat)
     - +11.4 (sign-off), -2.8 (flat)
     - 0 router violations
     - 0 beyond stock (292 of 1,458 windows)
     - 4,152
     - release
   * - top-queues-1
     - 76af9d2 (built before the rebase)
     - spmv_engine
     - GDS after the ECO stage, sign-off timing: electrical fails (slew 0.342 ns on a test_mode net)
     - +61.7 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 5,093 at the routing stage
     - 0 router, deck not run
     - 3,875 in the strip (31.4%)
     - top_closure
   * - top-queues-2
     - 549ebbb (built before the rebase)
     - spmv_engine
     - GDS after the ECO stage, sign-off timing: PARTIAL, every timing group passes
     - +78.5 (sign-off)
     - 0
     - +11.5 (sign-off)
     - 5,199 at the routing stage
     - 0 router, deck not run
     - 3,868 in the strip (31.3%)
     - top_closure
   * - top-queues-3
     - 0c3a65c
     - spmv_engine
     - GDS after the ECO stage, sign-off crossings and timing: PARTIAL, every group passes; region taken back
     - +19.5 (sign-off)
     - 0
     - +11.7 (sign-off)
     - not read
     - 0 router, deck not run
     - not read
     - top_closure
   * - rel11
     - 0f1eeb1
     - spmv_engine
     - fresh clone, GDS and whole sign-off: FAIL on crossings (a pclk chain ended on a synchronizer's first stage); stopped
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - release (1.1, earlier candidates)
   * - rel11b
     - a7fa4c4
     - spmv_slice, spmv_engine
     - fresh clone, GDS and whole sign-off: slice PASS, top not finished (machine replaced)
     - +28.8 (slice)
     - 0
     - +14.8 (slice)
     - 0 router violations
     - slice 0 beyond stock (36 of 156 windows)
     - same DEFs as release 1.1
     - release (1.1, earlier candidates)
   * - release-1.1
     - 5d7ebb5 (012ccd1 for hand-off and release bars)
     - spmv_slice
     - fresh clone, GDS, whole sign-off and release bars: PASS
     - +28.8
     - 0
     - +14.8
     - 0 router violations
     - 0 beyond stock (86 of 156 windows over five draws)
     - 4,755 (53.9%)
     - release (1.1)
   * - release-1.1
     - 5d7ebb5 (012ccd1 for hand-off and release bars)
     - spmv_engine
     - fresh clone, GDS, whole sign-off and release bars: PASS; flat timing passes in every mode
     - +29.1 (sign-off), +11.0 (flat)
     - 0
     - +10.0 (sign-off), +10.0 (flat)
     - 0 router violations
     - 0 beyond stock (704 of 1,458 windows over five draws)
     - 4,105
     - release (1.1)
   * - slice-strap-trial
     - 4e9b310 (working tree before the commit)
     - spmv_slice and spmv_engine
     - scratch clone, GDS at both levels, sign-off ir group of the slice alone
     - +8.8 (slice, layout timer), +40.4 (top, layout timer)
     - 0
     - +10.0 (slice), +11.0 (top), layout timer
     - 0 router violations
     - not run
     - same DEFs as release 1.2
     - release (1.2, What changed)
   * - release-1.2
     - 4e9b310
     - spmv_slice
     - fresh clone, GDS, whole sign-off and release bars: PASS
     - +29.0
     - 0
     - +10.5
     - 0 router violations
     - 0 beyond stock (86 of 156 windows over five draws)
     - 4,778 (53.5%)
     - release (1.2)
   * - release-1.2
     - 4e9b310
     - spmv_engine
     - fresh clone, GDS, whole sign-off and release bars: PASS; flat timing passes in every mode
     - +58.3 (sign-off), +16.8 (flat)
     - 0
     - +10.8 (sign-off), +10.5 (flat)
     - 0 router violations
     - 0 beyond stock (707 of 1,458 windows over five draws)
     - 4,191
     - release (1.2)
   * - grade-candidate-1
     - 8530c10
     - spmv_slice and spmv_engine, both grades
     - fresh clone, GDS, whole sign-off of all four configurations: PASS; own checks stopped (flat
       and view constraints not generated) and the routed slice at 54.2% of its rows
     - slice +27.5, top +38.0 (1.0 GHz sign-off)
     - 0
     - slice +12.0, top +11.2 (sign-off)
     - 0 router violations
     - 0 beyond stock (88 of 156 slice windows over five draws); top draws stopped
     - 4,845 (slice, 54.2%)
     - speed_grade
   * - grade-candidate-2
     - 8a7ac70
     - spmv_slice and spmv_engine, both grades
     - fresh clone, GDS, whole sign-off of both slices: PASS; the 1.0 GHz top failed setup in
       func and mbist, and the runs were stopped
     - slice +27.6, top -18.8 (1.0 GHz sign-off)
     - -18.8 (top)
     - slice +7.2 (sign-off)
     - 0 router violations
     - not drawn
     - 4,822 (slice, 54.0%)
     - speed_grade
   * - release-2.0
     - 833f051
     - spmv_slice and spmv_engine, both grades
     - fresh clone, GDS, whole sign-off and release bars of all four configurations: PASS; flat
       timing passes at both grades in every mode
     - 0.9 GHz: slice +138.6, top +92.2 (sign-off), +92.2 (flat); 1.0 GHz: slice +27.6, top +31.2
       (sign-off), +27.6 (flat)
     - 0
     - slice +7.2, top +11.3 (sign-off), +7.2 (flat)
     - 0 router violations
     - 0 beyond stock (88 of 156 slice and 692 of 1,458 top windows over five draws)
     - 4,822 (slice, 54.0%), 4,311 (top)
     - release (2.0), speed_grade
   * - eco-1
     - f898115
     - spmv_engine ECO
     - stopped after setup repair
     - not reached
     - 
     - 
     - 
     - 
     - 
     - two released buffers moved by repair (eco)
   * - eco-2
     - f898115
     - spmv_engine ECO
     - routed, 1.0 GHz layout timer
     - -160.4
     - -1495.9
     - +12.4
     - 0
     - 0
     - 
     - stall flag away from its port (eco)
   * - eco-3
     - f898115
     - spmv_engine ECO
     - routed, 1.0 GHz layout timer
     - -422.3
     - -8266.9
     - +12.4
     - 0
     - 0
     - 
     - flag in the carry chain (eco)
   * - eco-4
     - f898115
     - spmv_engine ECO
     - routed, 1.0 GHz layout timer
     - +18.9
     - 0
     - +12.3
     - 0
     - 0
     - 903 cells added
     - repair on released nets (eco)
   * - eco-5
     - cdc9309
     - spmv_engine ECO
     - routed, sign-off at 0.9 GHz
     - +92.2 (sign-off), +24.4 (layout timer, 1.0 GHz)
     - 0
     - +10.5
     - 0
     - 0
     - 734 cells added, 4,413 (top)
     - eco
   * - release-2.1
     - c1e270b
     - all six configurations
     - whole runs at SIGNOFF PASS; release bars of the slices and ECO tops: PASS
     - 0.9 GHz top +92.2, 1.0 GHz +31.2 (ECO, sign-off); flat +92.2 / +27.6
     - 0
     - +10.5 (ECO top), +7.2 (flat)
     - 0 router violations
     - 0 beyond stock in the whole runs
     - 4,413 (ECO top)
     - release (2.1)
   * - release-2.1-tops
     - 48891c3
     - spmv_slice and spmv_engine, both grades
     - second fresh clone: GDS of both released layouts, slices' whole runs: PASS; released tops'
       release bars: PASS
     - 0.9 GHz top +92.2, 1.0 GHz +31.2 (sign-off, figures equal to release 2.0's)
     - 0
     - +11.3 (top, sign-off)
     - 0 router violations
     - 0 beyond stock
     - 4,311 (top)
     - release (2.1)
   * - hold-corners
     - ab60d41 (whole runs), e29b2be (own checks)
     - all six configurations
     - replaced machine, empty build folder: all three routed DEFs rebuilt as released, whole runs
       SIGNOFF PASS; own checks with hold at SS as well as FF: PASS on both top layouts
     - 0.9 GHz top +92.2, 1.0 GHz +31.2 (ECO, sign-off); flat +92.2 / +27.6
     - 0
     - SS: +42.0 (ECO top), +30.6 (flat). FF: +10.5 (ECO top), +7.2 (flat)
     - as released (same DEFs)
     - 0 beyond stock in the whole runs
     - 4,413 (ECO top)
     - hold_corners
