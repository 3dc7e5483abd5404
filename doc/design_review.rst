=============
Design review
=============

The specification was reviewed before design work by reviewers who had no
part in writing it and worked only from the requirements and the
specification. They worked concrete cases through it step by step and
recomputed its budgets. Findings R1 to R11 came from the first review and C1
to C5 from a second reading of the revised specification. T1 to T3 are faults
that the top-level testbench found in the RTL and that changed the design or
the specification. S1 to S8 came from a review of the plan for the
1.0 GHz speed grade, its limits, the release 1.2 record and a sign-off run of
release 1.2. E1 to E5 came from a review of the plan for the stall counter
ECO with the release 2.0 record and the RTL, flow and configurations that it
touches. Each fix is now part of the Specification and the
Interface documents.

Tests named below are runs of the top-level testbench (for example testbench
run hazards) or the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With job N running on xbuf0 and a swap and start for job N+1 waiting,
       the next vector overwrote x(N+1) in xbuf1 or landed in xbuf0 under
       job N. A multicast to a busy and an idle slice split the buffers.
     - high
     - Jobs and x writes name their buffer, and an x write to a buffer that a
       running or pending job reads is held.
     - testbench run hazards, including the multicast case
   * - R2
     - A 256-bit descriptor or x beat held four words, and the slice takes one
       a cycle, so words 2 to 4 were written at edges 6 to 8, past the bound
       of 5.
     - high
     - One 64-bit word per beat in tdata[63:0], decoded before the column
       registers, so each word is written at edge 4.
     - testbench run latency (edge count for value, descriptor and x words)
   * - R3
     - Descriptor beats sent right after a start reached the slice before its
       busy flag returned, and collided with the job's first reads on the
       single-port SRAM.
     - high
     - The dispatcher keeps job records, set at issue and cleared by
       job_done.
     - testbench run hazards, with a one-descriptor job
   * - R4
     - The result port takes one row per cycle for all slices, so rows of five
       blocks throttle the engine to 80 slots per cycle.
     - medium
     - The rate is specified as 16 x min(8, B) at ROWS = 4, and the workload
       uses rows of about twelve blocks.
     - testbench runs workload and short_rows
   * - R5
     - A buffer swap that waited for an idle slice drained the pipeline,
       giving about 14 lost cycles per job and 115 slots per cycle on
       128-block jobs.
     - medium
     - Jobs name their buffer and range, and a slice holds one pending job
       that starts with no gap.
     - testbench run back_to_back
   * - R6
     - Absent positions multiplied +0.0 by x, so an infinite x in an unused
       column turned all four rows to NaN, and an empty block turned a -0.0
       sum into +0.0.
     - medium
     - An absent position contributes -0.0 without meeting x.
     - testbench run numerics, compared bit for bit including the sign of
       zero
   * - R7
     - Scan flops without a clear reset only at the next edge, so a handshake
       completed as reset asserted and the beat was lost.
     - medium
     - Synchronous reset everywhere but the synchronizers, and each handshake
       output gated by its domain's synchronizer output.
     - testbench runs reset_clk and reset_pclk, with an access in the first
       cycle after each reset
   * - R8
     - An allowance of 8% growth could not hold the slice at 54%. At 16% it
       would be 58% full and at 24% 62%.
     - high
     - The first outline allows 20% and the taps (115 x 111 um), and the
       outline at RTL freeze comes from the first full pass.
     - utilization script on the routed slice
   * - R9
     - A throughput bar of 120 passed an engine that lost one cycle in sixteen
       on every slice.
     - medium
     - The bar is 126 at ROWS = 4, measured with all slices started together
       over an inclusive window.
     - testbench run workload, judged as a sign-off goal
   * - R10
     - A 370 ps trunk and a 190 ps slice tree gave 588 ps after the derate, 7
       ps under the limit before the port driver.
     - medium
     - 320 ps of trunk and 180 ps of slice tree, 45 ps of margin.
     - insertion-delay script on flat timing at the slow corner with OCV
   * - R11
     - A cells bound of twice the estimate passes a slice netlist of up to
       78,000 cells.
     - low
     - None. Synthesis settings alone move the count by half, and the trial
       count is reported against the estimate instead.
     - cell count of the trial netlist, targets table of the README
   * - C1
     - The value window kept lines across jobs, so a matrix reloaded between
       jobs was read from stale lines.
     - high
     - The first block of every job treats the window as empty.
     - testbench run hazards, window-reload case
   * - C2
     - A BIST start during traffic corrupted running jobs and lost load words
       already accepted.
     - high
     - BIST stops the stream at the next packet boundary, waits for all job
       records to clear and the loads to land, and holds the stream until it
       ends. Memory contents are lost.
     - testbench run bist_traffic
   * - C3
     - APB accepted a BIST start while the BIST controller was in reset, and
       the start was lost.
     - medium
     - Writes that cross to the clk domain keep apb_pready low until it
       acknowledges. A clk reset during BIST ends it as aborted, and the pclk
       side sees every clk reset through its own synchronizer of rst_n.
     - testbench runs reset_clk and bist
   * - C4
     - A malformed load could not be dropped as specified, because its first
       words were already written.
     - medium
     - Beats already taken stay written by the rules in Interface, section
       Malformed packets, and the host reloads the target range.
     - testbench run malformed
   * - C5
     - The result row index and m_axis_tlast had no defined meaning.
     - medium
     - The row index restarts at 0 with the first row of each job, and tlast
       is set on every beat.
     - testbench runs back_to_back and random
   * - T1
     - While a header waited in the input register for a hazard, the input
       skid's second entry still accepted the next beat. Its word was written
       only after the header was released, far past the bound of 5.
     - high
     - The second skid entry is removed, and s_axis_tready is low while a
       held header waits, so no beat is accepted behind it.
     - the testbench's exact-edge load check, in every run
   * - T2
     - A BIST start did not stop the stream at the packet boundary, so
       packets were still taken while the test waited for the engine to
       drain.
     - high
     - The next header waits in the input register with s_axis_tready low,
       and STATUS[17] reads 1 while the stream is held for BIST.
     - testbench run bist_traffic
   * - T3
     - An APB transfer whose setup phase fell before the pclk reset
       synchronizer released never completed, and the bus hung.
     - high
     - apb_pready stays low until the release, and such a transfer then
       completes. A transfer may start in the first pclk cycle after presetn
       rises.
     - testbench run reset_pclk
   * - S1
     - The accumulator loop (u_accum.g_row[*], acc[28] to acc[6]) read +40.0 ps
       at 1.111 ns, so -71 ps at 1.0 ns. The interleaved-accumulator fallback of
       section Slice would change the FP32 summation order and the result
       latency that the testbench holds.
     - high
     - The loop closes by cell choice, sizing and placement only, with the
       RTL unchanged. Synthesis and repair at 1.0 ns give the slice +27.5 ps.
     - sign-off of spmv_slice_1ghz (slack), flat timing at 1.0 GHz, and every
       testbench run unchanged
   * - S2
     - u_slice0/res_data[66] into collector queue 0 read -42.7 ps at 1.0 ns,
       mostly wire over the upper row. Scaling the slice's port budgets with
       the period would cut the 600 ps that the top needs for that route.
     - high
     - The slice keeps 400 ps in and 600 ps out at both grades, and the top is
       repaired at 1.0 ns.
     - sign-off of spmv_engine_1ghz and the view check against flat timing
   * - S3
     - Sign-off runs the workload at the design description's period, so a
       1.0 ns SDC against a 1.111 ns description fails power and leaves the
       drop unjudged.
     - high
     - Each grade has its own design description with clk at its period.
     - power and ir of spmv_slice_1ghz and spmv_engine_1ghz
   * - S4
     - Both slice grades judge one GDS, so without a named report the top
       takes the newest slice run for its levels verdict and the slices'
       power.
     - medium
     - Each engine configuration names its grade's slice run by its report, and
       each grade's slice run goes before its top.
     - levels and ir at the top of each grade
   * - S5
     - One SDC cannot serve both grades. The 0.9 GHz limits hold the stream
       budgets to at least 500 and 555 ps, and a 1.0 GHz SDC with those
       budgets reads m_axis_tready -52.7 ps.
     - high
     - One set of constraints in which the grade sets the period, the stream
       budgets and the bounds that follow from the period.
     - the sdc check of all four configurations
   * - S6
     - The run record held rows for the 0.9 GHz configurations only, and a
       layout closed at 1.0 GHz moves their figures beyond 2%.
     - medium
     - Every recorded run covers all four configurations, and the record is
       committed with the layout that it describes.
     - the release bars of all four configurations
   * - S7
     - The crossing and reset bounds were written as 1111 ps, 11% over a
       period at 1.0 GHz.
     - medium
     - The bounds follow the grade's core period in every mode.
     - the sdc check's max_delays_ns at each grade
   * - S8
     - The scan and test port budgets must agree between the constraints and
       the configuration in each mode at each grade.
     - medium
     - The grade's stream budgets apply to the stream, scan and test ports in
       every mode, in the constraints and the configuration alike.
     - the sdc check of spmv_engine_1ghz in func, mbist and shift
   * - E1
     - PERF_CYCLES spans the first to the last retirement only, while rows
       reach m_axis at least three cycles after their last block retires. A
       256-block job retires over 512 cycles, and 1,000 cycles of
       back-pressure on its last rows would read 1,000 stalls against 512
       cycles if stalls were counted from clear to snapshot.
     - high
     - Stalls are counted over the PERF_CYCLES window only, in a running
       count taken at each retirement, and the Interface states the window
       edge by edge.
     - testbench checks of back-pressure during and after retirement, and of
       a snapshot and a clear in stall cycles, with exact counts
   * - E2
     - The start database was to be rebuilt from the release commit in the
       repository's history, which a shallow or exported copy lacks.
     - high
     - rtl/, tb/, tests/cases and the scripts stay as released and are
       locked; the change is a patch in eco/ applied to a copy, and the start
       is built by the unchanged scripts with its routed DEF hash checked.
     - the lock check in CI, and the start's DEF hashes in the release record
   * - E3
     - With the new register in rtl/, route-top re-implements the whole top
       into the DEF that the released configurations and the hand-off read,
       with released cells free to move.
     - high
     - The ECO has its own stage and output folder on the released
       database, and its own configurations per grade, which the hand-off
       follows.
     - frozen in spmv_engine_eco and spmv_engine_eco_1ghz, and the hand-off's
       check of the routed DEF behind each view
   * - E4
     - The worst path at 1.0 GHz (m_axis_tready to
       u_collect.out_data_q[122], +31.2 ps) gains a load, and a legalization
       with nothing locked moves the neighbours of new cells.
     - medium
     - Released cells are locked around every legalization and repair, and
       repair adds buffers and sizes new cells only.
     - frozen placement and cells_moved in both ECO configurations, and the
       stage's own stop on any moved released cell
   * - E5
     - An ECO detailed route can stop on pins that it cannot reach on nets
       that were not touched, and a finished reroute can move wires beside
       the clock trunks, which frozen clock_tree does not see.
     - medium
     - The stage reroutes the nets that the router names too, and flat
       timing, insertion and skew are measured again on the ECO layout.
     - the own checks at both grades on the ECO layout
