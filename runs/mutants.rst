Mutant draws
============

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and the top-level testbench must catch 26 and 14 of them. Both levels
were drawn again on the bench of commit c88a39c (the lone-row timing in the
hazards run and the load check over all 40 macros), with
``signoff run signoff/spmv_engine.toml --only lock,design,bench,mutants`` and
the same for ``spmv_slice``. The slice level is tested where it stands, so its
draw mutates the slice and runs the top's bench around it.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level
     - Draw
     - Caught
     - Proved equivalent
     - Set aside
     - Survived
   * - spmv_engine
     - all
     - 29 of 30
     - 2
     - 0
     - 13
   * - spmv_engine
     - control
     - 19 of 20
     - 3
     - 0
     - 106
   * - spmv_slice
     - all
     - 28 of 30
     - 1
     - 0
     - 11, 13
   * - spmv_slice
     - control
     - 18 of 20
     - 0
     - 2 (104, 108)
     - 91, 103

Caught counts include hangs (three at the slice). Mutants that were proved
equivalent or set aside were replaced by new draws, so every count is out of
a full draw. The bench passed on the unmutated design in both runs (16 and 15
items), and both draws passed their bars.

Survivors
---------

No test at the ports reaches any of the six survivors. The bench sees only the
engine's ports, because the sign-off design check refuses a bench that reaches
inside the design, even by a ``bind`` into the slice, and because the draw
simulates the mutated level as one flattened module. An assertion on an
internal flag therefore cannot take part in the draw. Each reason below was
worked out from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mutant
     - Change
     - Why no port changes
   * - engine 13
     - ``spmv_fp32_accum.sv:72``, reset of ``out_valid`` lost in the row 0
       accumulator of slice 0
     - At ROWS = 2 the flags of rows 0 to 2 only load the holding registers
       (``held``) in ``spmv_slice_accum``; a result is pushed by the row 3
       flag, which keeps its reset. The lost reset lets the row 0 flag stay
       high for one cycle after the first reset edge, so ``held[0]`` takes
       one stray load. Reset clears every valid bit from row issue to the
       accumulators, so no block can deliver rows 2 and 3 after a reset
       without its rows 0 and 1, and row 0 reaches the accumulators one cycle
       before row 3 and reloads ``held[0]`` before any push reads it. A reset
       in the cycle of a row-0 result gives the same port trace for the same
       reason.
   * - engine 106
     - ``spmv_slice_fetch.sv:57``, ``issue & last`` stuck at 0 in ``take``
     - A pending job starts one cycle after the running job's last
       descriptor read instead of in the same cycle, so its first read issues
       two cycles after that read instead of one. At ROWS = 2 the token
       bucket lets the request stage pop a block at most every second cycle,
       so the pending job's first block cannot be popped earlier than two
       cycles after the running job's last block, which is also when the late
       read delivers it. When the descriptor FIFO is full the lost cycle falls
       in a wait for room. The pending job cannot be overwritten in the extra
       cycle, because the dispatcher starts a third job only after job_done of
       the running one, which follows its last read by at least four cycles.
   * - slice 11
     - ``spmv_slice_request.sv:97``, bit 0 of the token refill stuck at 0
     - The good bucket cycles through 5 and 3 tokens, the mutant through 5,
       4 and 2. In both, ``token_ok`` is low exactly in the cycle after a pop
       and high otherwise, from every start value of the four-bit register
       (checked by enumerating all 16 start values against every pop request
       sequence of 12 cycles), so every pop happens in the same cycle.
   * - slice 13
     - ``spmv_slice.sv:309``, ``gate_open`` stuck at 1
     - The clock gate of the arithmetic pipeline stays open. The gate only
       closes when no valid bit is set from row issue to the result queue
       (assertion ``gate_drained``). With the clock running, the valid bits
       stay 0, enabled registers hold, and the data registers without an
       enable take values that no valid bit marks and that the next block
       overwrites before use. Only power changes.
   * - slice 91
     - ``spmv_slice_request.sv:128``, ``newest_live`` stuck at 0 in the next
       ``oldest_valid``
     - After every line read the older window line is marked empty, so a
       block that needs it reads it again. The repeat is always a single
       read (the line that stays is the newest), which never holds the
       request stage, and it returns the same data because the value memory
       is not written while a job can read it. Only the count of SRAM reads
       changes, which no port shows.
   * - slice 103
     - ``spmv_slice.sv:314``, ``drain - 5'd1`` becomes ``drain - 0``
     - The drain counter never counts down after the first busy cycle, so the
       clock gate stays open from then on, which is slice 13 again.

Slice 11 and slice 13 were survivors of the draw before this one too, and
engine 13 and 106 stand as they were after commit 62a7e66.


Stall counter ECO
-----------------

The ECO configuration draws its mutants from the patched copy of the RTL, with
the patched testbench (``signoff run signoff/spmv_engine_eco.toml --only
mutants``, run eco-5's checkout). The draw is the released engine's, since
it follows the configuration's modules: 29 of 30 caught in all (2 proved
equivalent), 19 of 20 in control logic (3 proved equivalent). The survivors
are engine 13 and 106 again, argued above. Two mutants fell in the ECO's
logic and were caught: 17 (a bit of ``u_perf.stalls_q`` stuck in its clear,
by the workload run) and 112 (``u_perf.stall_q`` stuck at 0, by the
back_to_back run). A third, 91, held the shared snapshot strobe at 1 in
``u_perf.cycles`` and was caught by the workload run.

Damaged copies of the patched RTL, one change at a time, were run through
the patched testbench to see that its PERF_STALLS checks fail. Each of these
was caught: stalls counted outside the window, stalls between a clear and the
first retirement counted, the clk reset not clearing the stall counts, the
pclk copy cleared by the clk reset, the snapshot taken from the running count,
a clear that leaves the stall snapshot, 0x02C left out of the read mux, a write
to 0x02C without pslverr, presetn not resetting the pclk copy, 0x02C returning
PERF_CYCLES, tready low counted without tvalid, stalls not counted in retiring
cycles, and a snapshot taken one edge late. One was not: counting the port's
state at edges F to L in place of F - 1 to L - 1 (the condition counted
without its register) reads the same at the ports, because the ports never
show the edge of a retirement. That part of the interface rests on the RTL
and the equivalence proof against it, not on the testbench.

