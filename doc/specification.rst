=========================================
Sparse matrix-vector engine specification
=========================================

The engine multiplies a bitmap-blocked sparse matrix by a dense vector. It is
built in ASAP7 for a 0.9 GHz core clock (1.111 ns), and binned at a faster
grade of 1.0 GHz (1.000 ns), as eight copies of one
hardened slice, ``spmv_slice``, under a top level, ``spmv_engine``. Each slice
works from resident descriptors, values and vector, and retires ROWS/4
nonempty 4x4 blocks per cycle, one block every two cycles at the built value
ROWS = 2. The top decodes command packets from a 256-bit
AXI4-Stream, gathers finished rows into a 128-bit AXI4-Stream, and holds the
APB register file and the memory BIST controller.

The planned size is 26,000 cells for each slice and 14,000 for the top-level
logic, 222,000 in all, with five SRAM macros in each slice and 40 in the
engine. The counts reached by synthesis are given in section Size. The two
levels are the sign-off levels, and their module names are used unchanged in
design files, sign-off configurations and pending keys.

Ports, command packets, registers and the behaviour seen at them are given in
the Interface document.


Matrix format
=============

The matrix is tiled into 4x4 blocks. Each block has a 64-bit descriptor and
its nonzeros packed as BF16, row-major in ascending bitmap position.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - bitmap
     - bit 4r+c is set when element (r, c) of the block is present
   * - 23:16
     - col_block
     - block column j is multiplied by x[4 col_block + j]
   * - 35:24
     - value_offset
     - index of the block's first packed value, in BF16 units (0 to 4,095)
   * - 36
     - row_end
     - the block closes a row of blocks, and its four sums leave the slice
   * - 63:37
     - reserved
     - written as zero, stored and not used

The k-th set bit of the bitmap, counted from bit 0, is packed value k and is
stored at value index v = value_offset + k, taken modulo 4,096. The value
memory holds 256 lines of 16 lanes. Index v is found in line (v >> 4) and lane
(v & 15), and lane k occupies bits 16k+15:16k of the 256-bit line. Memory
val0 holds bits 127:0 of each line (lanes 0 to 7) and val1 bits 255:128
(lanes 8 to 15).

Block row r means row r of a block, four multiply slots. A row of blocks is
the run of blocks up to and including one with row_end set, and its four row
sums form one result.

Each x buffer holds 256 words of 64 bits. Word w holds x[4w+j] in bits
16j+15:16j, so a block reads one x word, word col_block.

Values are expected in block order, each block's values following those of
the block before it. Any other layout is legal and gives the same results,
but it can cost read cycles (see Value fetch below).


Arithmetic
==========

The arithmetic is defined bit for bit, so the reference model and the RTL
agree on each result, including the sign of zero and the NaN encoding.

Inputs
------

A BF16 input whose exponent field is zero (a zero or a subnormal) is read as
a zero of the same sign. An infinity times a subnormal therefore gives the
quiet NaN.

Products
--------

A product of a present element a and its x entry is formed exactly in FP32.
The two 8-bit significands give a 16-bit product, so no rounding is needed
apart from the range limits below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Operands
     - Product
   * - NaN in either
     - quiet NaN 0x7FC00000
   * - infinity and zero
     - quiet NaN 0x7FC00000
   * - infinity and nonzero, infinity included
     - infinity, sign sa xor sx
   * - zero and finite
     - zero, sign sa xor sx
   * - exact magnitude of 2\ :sup:`128` or more
     - infinity, sign sa xor sx
   * - exact magnitude below 2\ :sup:`-126`
     - zero, sign sa xor sx
   * - otherwise
     - the exact product

Absent elements
---------------

A position whose bitmap bit is clear contributes -0.0 (0x80000000), whatever
x holds there. Under round to nearest even, -0.0 is the exact additive
identity: s + (-0.0) = s for any s, including +0.0 and -0.0. A +0.0 would
not be, because -0.0 + (+0.0) gives +0.0. The absent product is forced rather
than computed, so an infinite or NaN x entry in a column that the block does
not use never reaches a result, and an empty block leaves the sums unchanged.

Additions
---------

All FP32 additions in the slice follow these rules. Their inputs are not
subnormal.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Operands
     - Sum
   * - NaN in either
     - quiet NaN 0x7FC00000
   * - +infinity and -infinity
     - quiet NaN 0x7FC00000
   * - infinity and finite, or two equal infinities
     - that infinity
   * - exact sum zero, both inputs -0.0
     - -0.0
   * - exact sum zero, any other inputs
     - +0.0
   * - exact magnitude below 2\ :sup:`-126`
     - zero with the sign of the exact sum
   * - otherwise
     - rounded to nearest even on 24 significant bits, infinity with the
       sign of the sum if the rounded magnitude is 2\ :sup:`128` or more

Because both inputs are normal, an exact sum below 2\ :sup:`-126` is always
representable before flushing, so the flush is decided on the exact value.

Row sums and accumulators
-------------------------

For block row r the four products p\ :sub:`r0` to p\ :sub:`r3` are summed in
a fixed order, s\ :sub:`r` = (p\ :sub:`r0` + p\ :sub:`r1`) +
(p\ :sub:`r2` + p\ :sub:`r3`).

Each slice has one FP32 accumulator per block row. An accumulator holds +0.0
after reset and after each row end, and each block adds its row sum to it.
At a block with row_end set, the emitted value for row r is the updated sum
acc\ :sub:`r` + s\ :sub:`r`, and the accumulator then returns to +0.0. A block
with an empty bitmap and row_end set emits the current sums, which lets an
empty row of blocks be reported. An accumulator can hold -0.0 only after a
negative sum below 2\ :sup:`-126` has been flushed, and an empty block then
leaves it at -0.0.

The accumulators carry across jobs. A job may end without a row end, and the
next job on that slice continues the same sums. The result word carries row r
in bits 32r+31:32r.

The accumulator loop is a single-cycle FP32 add and is the slice's hardest
timing path. The specification allowed two interleaved accumulators per row
(even and odd blocks, summed at row end) had the loop missed 5% of the period
at the slow corner. The placed slice closes it with about 48 ps of slack (run
record Accumulator loop: one accumulator per block row), so the single
accumulator stands.


Slice
=====

Jobs
----

A job names a descriptor range (first index and a count of 1 to 256, indices
wrapping modulo 256) and the x buffer it reads. The slice runs the range in
order. It holds one running job and one pending job, and the pending job's
first descriptor read follows the last read of the running one with no gap.
The slice pulses job_done when the job's last block leaves the request stage,
at which point all descriptor, x and value reads of the job have been issued.
The top uses that pulse to release the job's memories.

Pipeline
--------

The slice input register samples job_start at edge 0, and cycle n is the
clock period that follows edge n. The table gives the cycle in which a
job's first block holds each stage at ROWS = 2, with every queue empty and the
result path free. A later block follows its predecessor by the issue interval
of ROWS/4 blocks per cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 0
     - job_start in the slice input register. The job queue holds the running
       and the pending job.
   * - 1
     - descriptor read issued
   * - 2
     - descriptor address register
   * - 3
     - descriptor SRAM read
   * - 4
     - descriptor captured, its popcount, line span and next line formed, and
       the block pushed into the descriptor FIFO with its tags (first block
       of job, last block of job, x buffer)
   * - 5
     - request stage. The block is popped, and its x read and any value line
       reads are issued.
   * - 6
     - value and x address registers. job_done is high at the pin when the
       block is the job's last.
   * - 7
     - value and x SRAM read
   * - 8
     - line and x word captured
   * - 9
     - value window updated
   * - 10
     - aligned values and prefix sums
   * - 11
     - crossbar register, dense 4x4 block with absent positions marked
   * - 12
     - block slot of row issue
   * - 13
     - row-issue register, block rows 0 and 1 at the multiplier inputs
   * - 14
     - block rows 2 and 3 at the multiplier inputs, job_retire reads 2 at
       the pin for rows 0 and 1
   * - 15, 16
     - products of rows 0 and 1, then of rows 2 and 3. job_retire reads 2 in
       cycle 15 for rows 2 and 3.
   * - 19, 20
     - row sums of rows 0 and 1, then of rows 2 and 3
   * - 21
     - accumulator output, the four sums gathered into one result with the
       job's row index
   * - 22
     - result queue
   * - 23
     - res_valid at the pin

The descriptor fetch issues one read per cycle while the descriptor FIFO
(depth 5) has room for every read in flight. A line read issued by the
request stage in cycle t is in the value window in cycle t+4.

Cycles 0 to 11 are the same for every value of ROWS. Below ROWS = 4 the block
slot and the row-issue register follow the crossbar, so rows 0 and 1 reach
the multipliers two cycles later than at ROWS = 4, and at ROWS = 2 rows 2 and 3
follow one cycle after them. job_retire, the products and the row sums move
by the same two or three cycles, and the accumulator output, the result queue
and res_valid by three. At ROWS = 4 the crossbar register feeds the
multipliers in cycle 11, and res_valid rises in cycle 20.

The aligner rotates the 32-lane value window so that the block's first value
is in lane 0. The crossbar then steers packed value prefix(p) =
popcount(bitmap[p-1:0]) to dense position p when bit p is set, and marks the
position absent otherwise. Row issue sends ROWS block rows per cycle to the
multiplier array, in order and across block boundaries, each with its block's
four x values, its row number, the row_end flag and the first-block-of-job
flag.

The multiplier array has ROWS x 4 BF16 multipliers in two stages, and absent
positions give -0.0. The adder tree has two FP32 adder levels per row of two
cycles each, and each block row has one single-cycle accumulator. The result
queue holds four entries and sends them to the top under credit flow control.

Value fetch
-----------

The value window holds the two lines read most recently. A line read shifts in
and the older line shifts out. The request stage reads a line only when the
block needs one that is not in the window, and the first block of every job
treats the window as empty, so a matrix reloaded between jobs is always read
afresh. A block of at most 16 values spans at most two lines. With values in
block order, each block after the first of a job needs at most one new line,
so the slice keeps its full rate. A block that needs two new lines holds the
request stage for one extra cycle, which costs one cycle for every job whose
first block spans two lines. An empty block issues no x read and no value
read.

The request stage pops a row_end block only while the result path has room.
Such a block reserves a result queue entry from the request stage until its
row is sent, from cycle 5 to cycle 22 at ROWS = 2. With four entries, at most
four row_end blocks pass the request stage in any 18 consecutive cycles, so
the queue cannot overflow and a stalled result stream stops the slice without
loss. At ROWS = 2, where a block passes every second cycle, rows of at least
three blocks never meet this limit.

Row issue and ROWS
------------------

ROWS, the number of block rows the multiplier array takes per cycle, is the
sizing parameter. It may be 2, 3 or 4 and is set to 2 in ``spmv_slice_pkg``,
so the top instantiates the slice without overrides. The choice is derived in
section Size.

Below 4, the request stage is held to ROWS/4 blocks per cycle on average by a
token bucket. At ROWS = 2 each block issues over two cycles. At ROWS = 3 a
block issues over four-thirds of a cycle on average, so a cycle can carry rows
of two blocks. Each row keeps its block's x values and flags, and the
accumulators take each row as it arrives. job_retire counts every block row
sent to the multipliers, empty blocks included.

Load port and read paths
------------------------

The load port takes one write per cycle without back-pressure, into the
descriptor memory (64 bits), the value memory (a 256-bit line) or a named x
buffer (64 bits). The slice input register is itself the SRAM pin register for
address, data and write enable, so a word on the ld\_\* pins at edge k is
written at edge k+1. Reads share the same per-macro address registers through
a 2:1 select in front of them, in which the load wins. The top never sends a
load to a memory that a running or pending job of that slice can still read,
and a load word needs two more registers after the dispatcher before it
reaches the SRAM pins, so a job's last read cannot meet a load there.

Each SRAM read path runs from the address register through the BIST select
and the SRAM to a capture register, one cycle each way. The x read data passes
the ping-pong select before capture, and nothing else is added.

Clock gating
------------

One clock gate (``spmv_clock_gate``) covers the arithmetic pipeline registers.
It is enabled while a job is running or any block is in flight. test_mode
drives its test enable straight from the slice pin.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 20 16 46

   * - Instance
     - Macro
     - Size (um)
     - Content
   * - desc
     - fakeram_256x64
     - 16.72 x 42.0
     - 256 descriptors
   * - val0, val1
     - fakeram_256x128
     - 16.72 x 84.0
     - 256 lines of 8 BF16 values each, together 256 lines of 16
   * - xbuf0, xbuf1
     - fakeram_256x64
     - 16.72 x 42.0
     - 1,024 BF16 x entries each, ping-pong

The macros are single-port, each sits behind a wrapper (``sram_256x64``,
``sram_256x128``) and a BIST collar, and each has its pins on M4 along one side
edge. A macro's instance path is ``<slice>.u_<name>.g_sram.u_sram.u_macro``
(for example ``u_slice5.u_val1.g_sram.u_sram.u_macro``). Contents are
undefined until the first write. The x buffers ping-pong under the host's control. Jobs alternate the
buffer they name, and the next vector loads into the other buffer while a job
runs.

The macros' Liberty view is typical only. Sign-off therefore derates them by
10%, and any timing or power figure that rests on that view is marked as an
estimate. The read paths must keep at least 60 ps of setup slack in functional
mode at the slow corner with the collars in place (estimate).


Top level
=========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - dispatcher
     - decodes command packets in stream order and writes the slices over one
       broadcast load bus with a per-slice select
   * - collector
     - takes finished rows from the slices round-robin into the result
       stream, tagged with slice and row index
   * - APB register file
     - identification, configuration, status, error flags, BIST control and
       per-macro results, performance counters (pclk domain)
   * - BIST controller
     - runs March C- on all 40 macros together, broadcasting each operation
       to the collars
   * - reset and clock control
     - reset synchronizers for each domain and the crossings between pclk and
       clk

The dispatcher keeps a record of each slice's running and pending jobs
and of the x buffer each one reads. A record is set when the dispatcher issues
the start and cleared by that slice's job_done pulse, so a slice that has just
been started cannot look idle. The records decide which commands must wait
(Interface, section Ordering and holds).

Load path
---------

A load word passes four registers from the input port to the SRAM. The edge
at which the beat is handshaken at s_axis is edge 1 and loads the input
register. The column register in the strip above the target slice's column
takes the word at edge 2, the slice input register at edge 3, and the SRAM
writes it at edge 4. This holds for every accepted load word, because no beat
is accepted behind a header that waits (Interface, section Ordering and
holds). The top has one column register set per slice column, and column c
serves slices c and c+4. Decode and dispatch state act between the input
register and the column registers, on a path of at most about 300 um.
Synthesis must keep the four column register sets as separate registers,
because merging the copies would undo the split of the fan-out to the slice
columns.

Result path
-----------

A finished row leaves the slice from its res\_\* output register and passes
three registers in the top: the per-slice FIFO in the strip (two entries,
matching the slice's two result credits), the round-robin arbiter register and
the output register. A credit returns to the slice when an entry leaves the
FIFO.

Cycle budgets
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Used
     - Allowed
     - Spare
   * - handshake edge to slice SRAM write, both counted
     - 4 edges
     - 5 edges
     - 1
   * - slice output to result port, no contention
     - 3 cycles
     - 4 cycles
     - 1

Each budget keeps one spare cycle. No later change may spend it without a new
derivation here.


Throughput
==========

Each slice retires ROWS/4 blocks of 16 multiply slots per cycle, so the array
offers 32 x ROWS slots per cycle. At ROWS = 2 that is 8 x 4 x 2 = 64 slots per
cycle.

The result stream carries one row per cycle for the whole engine. With B
nonempty blocks in a row of blocks on average, each slice produces one result
every B blocks, and the port limits the engine to B blocks, or 16 B slots, per
cycle. The sustained rate is therefore min(32 x ROWS, 16 x B) slots per cycle,
which is min(64, 16 x B) at ROWS = 2. Full rate needs rows of at least four
nonempty blocks.

The workload run of the top-level testbench measures the rate with all data
resident and all eight slices started together, on rows of about twelve
blocks. It prints ``FIGURE mult_slots_per_cycle N``, where N is four times the
block rows retired by all slices divided by the cycles from the first to the
last retirement, inclusive. The bar is 126 x ROWS / 4, which is 63 at ROWS = 2,
and the testbench takes ROWS from the CONFIG register. A 256-block job on each
slice is 32,768 slots, which at 63 per cycle allows 520 cycles against the
ideal 512. The bar therefore accepts a few cycles of start-up skew and no
steady loss (one lost cycle in sixteen would give 60.2).

The performance counters measure the same quantity in hardware. PERF_ROWS
counts the block rows that all slices send to their multiplier arrays (the sum
of the slices' job_retire outputs), and PERF_CYCLES counts the cycles from the
first to the last cycle with a retirement, inclusive. The rate is 4 PERF_ROWS /
PERF_CYCLES.


Size
====

Trial synthesis of the slice at ROWS = 2, 3 and 4 (run record Trial synthesis
and the choice of ROWS) found no value near the estimate of 26,000 cells,
because the four accumulators and the FP32 adders cost the same at every
ROWS. ROWS = 2 came
nearest and is the built value, and throughput and the workload bar follow it
in proportion. The tree adders were then given a compact single-path core,
since their two-cycle budget does not need the accumulator's fast two-path
adder.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Estimate (cells)
     - Synthesized (cells)
     - Flops
   * - spmv_slice, ROWS = 2, compact tree adder
     - 26,000
     - 28,910
     - 5,267
   * - spmv_engine, own logic in the strip
     - 14,000
     - 14,235
     - 4,540
   * - engine, 8 slices and the strip
     - 222,000
     - 245,515
     -

Figures are those of the release 2.0 run's synthesis, which maps for the
1.0 GHz grade; at 1.111 ns release 1.2's synthesis gave 28,210 and 14,361.
The slice is 11.2%, the strip 1.7% and the engine 10.6% above its estimate.
The top's synthesis reads the slice's timing view, so its count moves with
each slice build. Both levels stay well
inside the cells bound of section Sign-off levels.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 16 28 44

   * - Clock
     - Port
     - Period
     - Domain
   * - clk
     - clk
     - 1.111 ns, or 1.000 ns at the 1.0 GHz grade
     - slices, dispatcher, collector, BIST controller
   * - pclk
     - pclk
     - 5.0 ns, asynchronous to clk
     - APB register file
   * - shift
     - clk and pclk
     - 10.0 ns in scan shift
     - all scan flops

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Mode
     - Constraints
     - What is timed
   * - func
     - functional
     - clk and pclk, BIST select held at 0
   * - mbist
     - at-speed memory BIST
     - clk and pclk, BIST select held at 1
   * - shift
     - scan shift
     - both clocks at 10 ns, scan_en and test_mode held at 1

Setup uncertainty is 35 ps and hold uncertainty 10 ps on all clocks, with 5%
OCV. Setup is signed off at SS (0.63 V, 100 C) and hold also at FF.

Speed grades
------------

One layout of each level is signed off at two core clock grades and the part
is binned. The function, ports, outlines and every cycle count are the same
at both. The tile network keeps the same share of the cycle on its side of
each stream port, so the stream budgets scale with the period. APB stays on
its own 200 MHz clock.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 0.9 GHz grade
     - 1.0 GHz grade
   * - sign-off configurations
     - spmv_slice, spmv_engine
     - spmv_slice_1ghz, spmv_engine_1ghz
   * - clk in func and mbist
     - 1.111 ns
     - 1.000 ns
   * - stream budgets, in and out (45% and 50% of the cycle)
     - 500 ps, 555 ps
     - 450 ps, 500 ps
   * - crossing and reset bounds
     - 1.111 ns
     - 1.000 ns
   * - pclk, scan shift, APB budgets
     - 5.0 ns, 10.0 ns, 2.0 ns
     - 5.0 ns, 10.0 ns, 2.0 ns
   * - slice port budgets, in and out
     - 400 ps, 600 ps
     - 400 ps, 600 ps

Every other target (corners, OCV, uncertainty, insertion, skew, SLVT share, IR
shares, SRAM path slack, BIST cycles, scan, utilization, die area and
throughput per cycle) is the same at both grades. The constraints are one set
of files in which the grade sets the period, the stream budgets and the
bounds that follow from the period, and each grade's sign-off runs its
workload for power and drop at its own period. The slice's port budgets do
not scale, because the top's route back over the upper row needs its 600 ps
at either period. The layout is closed at 1.0 GHz, which covers the slower
grade in setup and equals it in hold.

rst_n and presetn assert asynchronously and are released through a
synchronizer in their domain (``spmv_reset_sync``). The synchronizer flops
are the only flops with an asynchronous clear (DFFASRHQNx1). They are left off
the scan chains and bypassed in test_mode. All other flops take a
synchronous reset from their domain's synchronizer, and flops in the datapath
that need no reset go without one. Among them are the slice's res_row and
res_data registers, while res_valid is reset.

The slices take their reset registered from the top and register it once
more inside, so a slice ignores its inputs until the second edge after its
rst_n pin rises. The top's own clk logic therefore stays in reset for two
edges after its synchronizer releases, and it leaves reset together with the
slices.

A synchronous reset acts only at the next edge, so each handshake output
(s_axis_tready, m_axis_tvalid, apb_pready) is gated by its domain's
synchronizer output and drops in the cycle that reset asserts. The pclk domain
also synchronizes rst_n, so it sees each reset of the clk domain. What a
reset of one domain alone does is given in Interface, section Resets.

Crossings from pclk to clk are four-phase request and acknowledge handshakes,
with both request and acknowledge passing a two-flop synchronizer
(``spmv_sync``). From clk to pclk, status bits cross through one
synchronizer each, and the BIST fail flags and counter snapshots are read only
when qualified by the handshake or the done status.


Test
====

Memory BIST
-----------

BIST runs March C- at the core clock on all 40 macros in parallel, with the
elements up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up
(r0). All data bits of a word take the same value. That is 10 operations a
word and 10 x 256 = 2,560 accesses. The BIST controller drives each access
into the slice input registers at edge k, the macro samples it at edge k+1,
and for a read the collar compares the data and sets its sticky fail flag at
edge k+2. Macro m of slice s is reported as macro 5 s + m, with m = 0 for
desc, 1 val0, 2 val1, 3 xbuf0 and 4 xbuf1.

A start from APB stops the input stream at the next packet boundary, waits
until the engine is quiet (no job records, no loads in flight), and then
clears the fail flags, raises the BIST select and runs the sequence. At the
end it lowers the select and releases the stream. Memory contents are lost.

From the edge that samples the start while the engine is quiet to the edge
that sets the done status, a run takes 2,584 cycles: 8 to settle, the 2,560
accesses and 16 to drain the compares. The dispatcher registers its quiet
signal, so a start on an idle engine takes about 2,585 cycles, against the
bound of 16,000. Under traffic the wait for a packet boundary and for running
jobs comes first, and its length depends on the host and on result
back-pressure.

Scan
----

All flops but the reset synchronizers are replaced by scan flops (SDFH, whose
QN output inverts the data at each stage of a chain). Chains are stitched by
location after global placement. They hold at most 400 flops, belong to one
clock domain, and never cross a slice boundary. Clock gates take test_mode on
their test enable. test_mode, scan_en and scan_in are the slice inputs that
are not registered at the boundary.

The slice's flops are all in the clk domain. The trial netlist at ROWS = 2 had
5,579, which needs 14 chains of at most 400, so SCAN_CHAINS = 14. With the
compact tree adder the slice has 5,267 flops, about 376 a chain.

The top's own logic has 4,540 flops in the release 1.2 synthesis: 4,534 scan
flops, 200 of them in the pclk domain, and six reset synchronizer flops off
the chains. It has 13 clk chains of 333 or 334 flops and one pclk chain, so
TOP_SCAN_CHAINS = 14. The top's scan_in and scan_out are 8 x 14 + 14 = 126
bits wide and carry every chain of both levels, in the order given in
Interface, section Engine ports.


Floorplan
=========

Slice
-----

The five SRAMs stand in a row along the south edge, flush with the core edge,
oriented so that their pin edges face logic. From west to east the row holds
val0 (MY), a gap that holds both value collars, the line capture and the aligner,
then val1 (R0), the stack of xbuf0 above xbuf1 (MY) back to back with val1, a
second gap that holds the x and descriptor logic, and desc (R0). The
multiplier array, adder trees and accumulators fill the band between the SRAMs
and the north edge. All pins are on the north edge, with the result pins above
the accumulators and the load pins above the SRAM gaps. A gap between macros
that holds no logic is at most 12 um wide. The slice routes on M1 to M5.

Utilization is standard-cell area (taps, clock tree and repair buffers
included, fill excluded) over the core area less the SRAM footprints and
halos. It must be 54% on the routed layout. Scan, tree, hold buffers at the
498 SRAM inputs and timing repair add 8 to 24% to a placed netlist in this
kit, so each outline below allows 20%.

The first outline, 115 x 111 um, was sized for the estimate of 26,000 cells
(3,200 um\ :sup:`2`, 3,900 with growth). The trial netlist placed 4,521
um\ :sup:`2` of cells and taps in it, 60.5% before any growth, so the first
full pass started from a larger outline (129.98 x 117.99 um) derived from that
placed area with 20% growth. Routed there, the cell area grew by only 4.3%,
and a second pass sized from that growth grew by 5.4% in its denser rows. The
outline proposed for RTL freeze is sized from the second growth, and routes at
53.1% (record "Slice routing and the outline from growth").

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Slice, proposed for RTL freeze
     - Value
   * - cells and taps, placed
     - 4,534.7 um\ :sup:`2`
   * - after the tree, hold buffers and repair, routed
     - 4,752.8 um\ :sup:`2` (4.8% growth)
   * - rows at 54% (4,752.8 / 0.54, rounded to whole sites and rows)
     - about 8,960 um\ :sup:`2`
   * - SRAM footprints and halos
     - about 5,290 um\ :sup:`2`
   * - core, 2295 sites by 426 rows
     - 123.93 x 115.02 um (14,254 um\ :sup:`2`)
   * - routed utilization
     - 53.1%

Top
---

The top-level logic is a strip along the north edge, with the dispatcher under
the s_axis pins, the collector under the m_axis pins, and APB and BIST at the
west end. The slices stand below in two rows of four, all in R0, with their
pins facing north. Both streams, APB and rst_n are on the north edge, the scan
ports on the west edge, and clk enters at the southwest corner, where the
tile's clock spine ends. Channels between slices carry only repeaters and the
clock tree and are at most 12 um wide.

The top outline follows from the slice outline and the strip. Channels are
whole sites and rows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Top outline
     - um
   * - width: 4 slices x 123.93 + 3 channels x 11.72
     - 530.87
   * - height: 2 slices x 115.02 + 1 channel x 11.88 (44 rows)
     - 241.92
   * - north strip, 88 rows
     - 23.76
   * - total height
     - 265.68

The die is 141,043 um\ :sup:`2`.

The strip's height is set by the wires that run along it. The load bus leaves
the dispatcher as one broadcast of about 300 wires (load data, address and
kind, job fields and the BIST operation) to the column registers of all four
columns, and the result buses of the slices (138 wires each) run to the
collector at the east end. On the placed top about 460 nets cross the busiest
vertical cut through the strip, at the west end of the collector, where the
results of columns 0 and 1 meet the load bus to columns 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Strip routing demand and room
     - Value
   * - horizontal wires across the busiest cut, placed
     - about 460
   * - horizontal tracks per um of height, M2, M4 and M6 (39, 48 and 64 nm pitch)
     - 25.6, 20.8 and 15.6
   * - tracks per um on M4 and M6 after the router's 25% adjustment
     - 27.3
   * - height for 460 wires on M4 and M6 alone
     - 16.9 um (63 rows)
   * - 4,420 um\ :sup:`2` of cells and taps after routing, at the 54% of the slice
     - 8,190 um\ :sup:`2`, 15.4 um (57 rows)
   * - west scan ports beside the strip, 142 at 0.108 um
     - 15.3 um

M2 is left to the cells' own pins, and M6 loses tracks to the via stacks of
the power grid, so the buses are counted on M4 and M6. The north pins set no
height. The 259 input stream pins stand 0.85 um apart over the dispatcher
and the 142 result stream pins 1.9 um apart over the collector, each with its
register in the row below. The routing bound of 63 rows assumes the buses
spread evenly over the strip, which they do not near the collector, so the
height is taken from global routes of the placed top at several heights (run
record "Top closure"). The overflow stays within 13% of that of a 96-row
strip down to 88 rows, and then rises fast, by 56% at 80 rows and by a factor
of three at 68. The strip therefore has 88 rows. After routing its cells take
35.8% of its rows, and 47% of the collector's box, the densest.

The top routes on M1 to M7 and uses M6 and M7 over the slices, where the
lower row's load and result buses cross the upper row. M8 and M9 carry power.


Clock tree
==========

The top's clock trunk runs from the southwest corner along the channel between
the slice rows to a root at the center. From there it branches with matched
delay to each slice's clock pin and to the tree of the strip. The SRAM clock
pins hang on the register tree, with no separate macro tree.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Insertion delay from the corner pin, SS
     - ps
   * - top trunk
     - 320
   * - slice tree
     - 180
   * - sum before derating
     - 500
   * - with the 5% late derate
     - 525
   * - clock port driver
     - about 25
   * - total
     - 550
   * - limit
     - 595
   * - margin
     - 45

Skew across all registers of both levels, including the port registers on
either side of each slice boundary, must be at most 100 ps.

The slice's tree is built from its clock pin with SLVT buffers alone, which
keep it to about six stages (164 to 189 ps at SS before derating, against 194
to 220 ps with LVT buffers). SLVT is barred from every other cell. Each SRAM
clock pin gets a buffer of its own, driven from the net above its nearest
register leaf, because the 25 fF pin hung on a leaf made the macro the
tree's latest sink.

The trunk is placed by script. Its buffers stand every 110 um along the
channel between the slice rows, up to a root at the central channel crossing,
which drives two hubs, each halfway between the upper and lower clock pins of
two columns, so that the branches to the eight slice pins are equal. Trunk
nets run on M6 and M7 at double width and spacing. The strip's own tree hangs
on a branch padded until the slice clock pins lead the strip's registers by
the slice's own insertion, so that registers of both levels are clocked
together. The flat figures of the first pass are given in the record "Top
level, first pass to GDS".


Power grid
==========

The slice grid uses M1 and M2 rails and M5 straps, 0.12 um wide at a pitch of
4.32 um for each net (5.4 um up to release 1.1). The slice's abstract gives the M5 straps alone as its
supply pins and its lower layers as obstructions, and the flow, sign-off and
the hand-off read that one view. The north pins take the M5 tracks along the
slice's top edge, so no strap can reach the upper rail of the top row, and
that row is left out of the floorplan.

The top adds a mesh on M8 (horizontal) and M9 (vertical) and joins it to the
slices' M5 pins through via stacks. Sign-off draws each slice strap's current,
1.9 mA at 37.9 mW for 29 straps a net (2.4 mA for 23 straps at the 5.4 um
pitch), at the strap's midpoint, 57.43 um above the slice's lower edge. The whole load of a slice row therefore enters the
grid along one line, and the two lines lie 126.9 um apart. The grid is laid
out around them.

The M8 straps are 1.1 um wide, a pair every 4.23 um, a pitch that divides
126.9 um 30 times. The offset of 1.38 um puts a VSS strap just below and a VDD
strap just above each midpoint line, each 0.51 um clear of it. Straps this
long must stand 1.0 um apart, so no placement brings both nets closer to the
line at once. Where an M8 strap crosses a slice strap of its own net, the
stack from M5 to M8 fills the crossing with eight cuts at a pitch of 0.13 um,
each with its own M6 and M7 pad. A single via array of more than three rows
would make its M6 pad taller than the deck's 0.64 um. The pitch is the
smallest in steps of 10 nm that keeps the 54 nm M6 pads 72 nm apart and the
M7 pad ends outside their 50 nm keepout, as the technology LEF requires. The
strip and the channels repeat the slice's M5 straps and reach M8 through
stacks of three rows of cuts.

The M9 straps are 1.98 um wide, just under the deck's 2.0 um limit, a pair
every 6.25 um with 1.0 um between the two straps of a pair. M9 alone carries
the current north and south to the feed points, and the strip, which draws
most of the top's own current, lies 17 to 41 um from the nearest row of them.

The drop from a feed point to the worst slice strap splits into three parts.
They are read off the current map of sign-off's solver, at sign-off's sheet
and cut resistances and 37.9 mW a slice, for the previous grid (M8 1.6 um at
6.4 um, three-cut stacks, M9 1.6 um) and for this one, both over slices with
23 straps a net (the 5.4 um pitch).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part of the path
     - VDD before (mV)
     - VSS before (mV)
     - VDD (mV)
     - VSS (mV)
   * - M5 from the midpoint to the stack
     - 2.9
     - 14.1
     - 3.8
     - 4.4
   * - stack from M5 to M8
     - 11.5
     - 8.3
     - 6.2
     - 5.9
   * - M8 and M9 to the feed point
     - 7.8
     - 7.7
     - 4.9
     - 5.7
   * - total
     - 22.2
     - 30.1
     - 15.0
     - 16.0

The figures above are the solver's on the grid alone, without the top's own
cells. Sign-off on the built engine of release 1.0 reads 15.4 mV (2.20%) on
VDD and 16.2 mV (2.32%) on VSS, which misses the first share of 2.0% (14 mV)
and meets the present 2.5% (17.5 mV).

The tile's upper grid is modelled as feed points on every M9 strap every
50 um, the pitch of a fine bump array, so no point of an M9 strap is more
than 25 um from a feed. Each feed point is a supply pin of the top on M9, a
square of 1.6 um centred on the strap, and the flow's own analysis and
sign-off feed the grid at the same places.

The static IR-drop limit of 3% of the supply on each rail is shared out
between the levels because their drops add. A slice may drop 0.5% and the top
2.5%, 3.0% in sum. The first split, 1.0% and 2.0%, was a planning figure made
before either level was measured. Release 1.0 measured 0.40% inside the slice
and 2.32% at the top, worst on VSS. The top's figure is set by where sign-off
draws each slice strap's current (the strap's midpoint), by the M5 run from
there to the nearest stack, and by the stack and the mesh, and three grid
revisions took it from 4.30% to 2.32%. The split therefore moved to what each
level's grid gives, with at least 0.1 points kept in hand under each share on
the final build. Release 1.1 kept 0.1834 points at the top (2.3166%) and
0.0994 at the slice (0.4006%), 0.0006 points short of that margin at the
slice, whose worst point lay halfway between two straps of the 5.4 um pitch.
With the straps 4.32 um apart, release 1.2 keeps 0.2780 points at the slice
(0.222%) and 0.5281 at the top (1.9719%), 2.19% in sum; each slice strap now
carries less of the slice's current to the top's stacks. The stated macro power, 3 mW for each 256x64 macro and 5 mW for each
256x128 macro, gives 3 x 3 + 2 x 5 = 19 mW a slice and 152 mW for the engine.
Sign-off at the top takes instead the power of the slice's own
sign-off run for each copy, 37.9 mW, of which the five macros draw 31.8 mW by
their typical-only Liberty view (estimate). A drop that meets its share at
that power meets it at the macro figures too.


Timing budgets
==============

Top ports
---------

Budgets are taken in the func and mbist modes against one clock reference,
the mean clock arrival at the top level's own registers at each corner. Every
stream and APB port path starts or ends at a register of the strip, and the
tile network exchanges data with those registers only, so it budgets its side
of each port against the clock as it reaches them. The strip's tree holds the
registers on port paths close to that mean. The slices' registers never see a
port, and with them the mean over every register of the engine sits 22 ps
later at FF (342.1 against 320.2 ps on the release 1.0 build), which would
move the budget of ports that they do not touch. The reference is named by the register clock pin nearest that
mean at every corner, which is the form in which the hand-off constraints give
it.

Output hold is checked with a minimum output delay of 0. The stream outputs
keep at least 5 ps of hold slack at SS and at FF whether the clock is read as the mean
over the top's own registers, over the registers on stream port paths, or over
every register of the engine, so that a tile network which takes either of the
other two readings still holds. The few picoseconds of delay that this adds
cost nothing of the outputs' budget.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay
     - Output delay
   * - s_axis\_\*, m_axis\_\* at 0.9 GHz
     - 500 ps
     - 555 ps
   * - s_axis\_\*, m_axis\_\* at 1.0 GHz
     - 450 ps
     - 500 ps
   * - apb\_\*
     - 2.0 ns
     - 2.0 ns

Slice ports
-----------

Every functional slice port is registered on the slice side, so each boundary
path is a wire from the top's logic to a slice register, or from a slice
register to the top's logic. The test inputs (section Scan) are the
exception. The slice is constrained with 400 ps of input delay and 600 ps of output delay
against the mean clock arrival at both grades. That leaves 600 ps inside the
slice from an input pin to its register and 400 ps from a register to an
output pin at 1.0 GHz (711 and 511 ps at 0.9 GHz), both far more than a
short wire needs. The top side then has the following budget
for a path that starts or ends at a top register. Any logic on the top side of
the path comes out of the wire budget.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Top side of a slice port (ps)
     - into slice
     - out of slice
   * - budget (input or output delay)
     - 400
     - 600
   * - clock of the top register off the mean, half the skew
     - 50
     - 50
   * - top register clock to output, derated
     - about 105
     -
   * - top register setup
     -
     - about 40
   * - left for wire and repeaters
     - about 245
     - about 510

The slice carries the 35 ps uncertainty in its constraints, so it is not
taken again here. The longest of these wires runs from the strip to the
north edge of a lower-row slice, about 150 um down and up to 100 um across,
and is repeated on M6 or M7 to fit the 245 ps.


Sign-off levels
===============

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - spmv_slice
     - spmv_engine
   * - routing layers
     - M1 to M5, supplies up to M5
     - M1 to M7, supplies up to M9
   * - IR drop
     - 0.5%
     - 2.5%
   * - cells bound
     - 52,000
     - 28,000
   * - SLVT share
     - at most 25%
     - at most 25%
   * - throughput goal
     -
     - mult_slots_per_cycle at least 63 at ROWS = 2

The cells bound is twice each level's estimate, because synthesis settings
alone move the count by half. The estimate itself is held by the synthesized
counts of section Size. The limits still state the throughput bar for ROWS =
4 (126), so that goal is listed as pending until the limit follows the built
ROWS. The outline joins the limits as a goal on
die area at RTL freeze. Utilization, insertion delay, skew, SLVT share, SRAM
path slack, BIST cycles, scan chains and flat timing across the hierarchy are
measured by the project's own scripts.


Functional ECO: stall counter
=============================

Release 2.1 adds one read-only register, PERF_STALLS at 0x02C, as a functional
ECO on the released top layout. It counts the cycles of the PERF_CYCLES span
in which the result stream was held back, so that software can tell a rate
held down by back-pressure from one held down by sparse data. The interface
gives its rules edge by edge. The slices, the top's ports, pins, outline and
power grid, and every released cell's place and master stay as in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 2.0
     - Release 2.1
   * - 0x02C
     - unmapped, apb_pslverr
     - PERF_STALLS, RO
   * - RTL, testbench, test cases, scripts
     - as released
     - unchanged in place; the change is the patches in eco/, applied to a
       copy in the build folder
   * - slice
     - routed DEF e80da48751aac2a8
     - the same DEF, views and sign-off runs
   * - top
     - routed DEF 6b293a18c1f24b4f
     - the same database with the ECO's cells added
   * - configurations
     - spmv_engine, spmv_engine_1ghz
     - the same two on the released layout, and spmv_engine_eco,
       spmv_engine_eco_1ghz on the ECO layout

Logic
-----

The stall condition (m_axis_tvalid and not m_axis_tready) is registered once
beside the port, so that m_axis_tready keeps its present path to the
collector's output register and gains one flop load, and the flag takes a
cycle of its own to reach the counters in the control region. There a running
count grows beside the PERF_CYCLES span and is taken into the count at the
last retirement, as PERF_CYCLES takes its span. The flag only selects the
incremented running count, so the carry chain starts at the count's own
registers. The snapshot register in the clk domain is loaded by the same
snapshot and clear as PERF_ROWS and PERF_CYCLES, and the pclk side captures it
on the same handshake. The read mux gains one entry.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Registers
     - Flops
     - Clock
   * - stall flag at the port
     - 1
     - clk
   * - running count, count at the last retirement, snapshot
     - 96
     - clk
   * - pclk copy read at 0x02C
     - 32
     - pclk

The plan counted 65 clk flops and left out the clk-side snapshot register,
which the handshake needs: the pclk side may only sample a value that the clk
side holds while the acknowledge is up. The ECO adds 129 flops. The top's clk
chains hold 333 or 334 flops, so the 97 clk flops must spread over at least
two chains to stay within 400, and the pclk chain grows from 200 to 232.

Estimate and frozen figures
---------------------------

The gate change derived from the patched netlist is 604 cells: the 129 flops,
402 gates of their fan-in cones and 73 gates of the correction in front of the
read data and error registers. Repair adds buffers on the nets that the ECO
changed and sizes the new cells. The ECO's own targets were set before the
first ECO layout, from the first derivation (558 cells, before the carry was
taken off the port flag) and up to 300 repair cells, and stand as goals on the
frozen figures of both ECO configurations.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Frozen figure
     - Goal
     - Basis
   * - cells_added
     - at most 860
     - gate change and repair
   * - cells_removed, cells_resized, cells_moved
     - 0
     - released cells are locked and held untouchable
   * - nets_rerouted
     - at most 2,000
     - new nets and the released nets that gain a pin

[frozen] keeps ports, pins, pin order, outline, placement and the clock tree,
with the 129 new registers as the only exceptions (new sinks on released
leaves). The logic differs by design, and equivalence proves the final
netlist against the patched RTL.

Deriving the gate change
------------------------

No tool computes a functional patch here, so the change is derived in four
steps that the next ECO can repeat.

1. The patched RTL is synthesized with the released top's script and
   constraints (make synth-eco). Registers keep their names in both netlists.
2. Registers present in the patched netlist and absent from the released one
   are new. Each is copied with its fan-in cone, which is cut where it reaches
   a released register (joined at its QN net), a port (joined behind its port
   buffer) or a slice pin (flow/eco/derive_patch.py).
3. Released registers whose next state changes are found from the RTL
   difference and held by equivalence: here u_apb.prdata_q and
   u_apb.pslverr_q. Each gets a correction in front of its D pin, written as
   a small netlist with a table of what each port joins (eco/). For a read of
   0x02C the released logic loads 0 into prdata_q and 1 into pslverr_q, so the
   correction ORs the count into the read data and clears the error, and it
   qualifies the read with the released error input, which is 1 for that read
   only out of reset.
4. The ECO stage (make functional-eco) places the cells at the mean of the
   drivers of their inputs and legalizes them with every released cell
   locked, hangs the new flops on the nearest leaves of the ungated clk and
   pclk trees (at most six each), inserts them into the chains of their clock
   ahead of the nearest released scan flop, repairs with released cells and
   unchanged nets held, and reroutes the nets whose pins changed.
