===========================================
Sparse matrix-vector engine interface
===========================================

The engine is driven by command packets on a 256-bit AXI4-Stream slave and
returns finished rows on a 128-bit AXI4-Stream master, one row per beat. An
APB4 slave on its own clock gives status, error flags, memory BIST and
performance counters. The matrix format and the arithmetic are given in the
Specification, sections Matrix format and Arithmetic.


Engine ports
============

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - core clock, 1.111 ns
   * - rst_n
     - in
     - 1
     - clk domain reset, active low, asynchronous assertion
   * - s_axis_tdata
     - in
     - 256
     - command beat
   * - s_axis_tvalid
     - in
     - 1
     -
   * - s_axis_tready
     - out
     - 1
     - low in reset (section Resets) and while a header waits in the input
       register
   * - s_axis_tlast
     - in
     - 1
     - last beat of a packet
   * - m_axis_tdata
     - out
     - 128
     - four FP32 sums, row r in bits 32r+31:32r
   * - m_axis_tvalid
     - out
     - 1
     - low in reset (section Resets)
   * - m_axis_tready
     - in
     - 1
     -
   * - m_axis_tlast
     - out
     - 1
     - 1 on every beat
   * - m_axis_tid
     - out
     - 3
     - slice that produced the row
   * - m_axis_tuser
     - out
     - 8
     - row index within the job
   * - pclk
     - in
     - 1
     - APB clock, 5.0 ns, asynchronous to clk
   * - presetn
     - in
     - 1
     - pclk domain reset, active low, asynchronous assertion
   * - apb_paddr
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - APB4 control
   * - apb_pwdata
     - in
     - 32
     -
   * - apb_prdata
     - out
     - 32
     -
   * - apb_pready
     - out
     - 1
     - low in reset (section Resets) and while a crossing write waits
   * - apb_pslverr
     - out
     - 1
     - unmapped address, write to a read-only register, or rejected start
   * - test_mode
     - in
     - 1
     - scan test: bypasses the reset synchronizers and opens the clock
       gates. Held at 0 in functional operation.
   * - scan_en
     - in
     - 1
     - scan shift enable, held at 0 in functional operation
   * - scan_in, scan_out
     - in, out
     - 126 each
     - bit 14 s + c is chain c of slice s (bits 0 to 111), bit 112 + k is
       chain k of the top. Top chains 0 to 12 are in the clk domain and chain
       13 (bit 125) in the pclk domain.

APB4 has no pstrb or pprot here, and writes are full words.


Command stream
==============

A packet starts with a header beat. Packets are processed strictly in
stream order.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - opcode
     - 1 WRITE_DESC, 2 WRITE_VALUE, 3 WRITE_X, 4 START_JOB
   * - 15:8
     - slice mask
     - bit s names slice s. Any number of slices may be named with any
       opcode.
   * - 16
     - x buffer
     - WRITE_X: the buffer written. START_JOB: the buffer the job reads.
       Ignored by WRITE_DESC and WRITE_VALUE.
   * - 31:24
     - address
     - first word or line (writes), first descriptor (START_JOB)
   * - 40:32
     - count
     - data beats that follow (writes) or descriptors in the job
       (START_JOB), 1 to 256
   * - others
     - reserved
     - ignored

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Opcode
     - Data beats
     - tlast
   * - WRITE_DESC
     - count beats, one 64-bit descriptor each in tdata[63:0]
     - on the last data beat
   * - WRITE_VALUE
     - count beats, one 256-bit value line each
     - on the last data beat
   * - WRITE_X
     - count beats, one 64-bit x word each in tdata[63:0]
     - on the last data beat
   * - START_JOB
     - none
     - on the header

Bits 255:64 of descriptor and x beats are ignored. Data beat i (from 0) of a
write goes to address + i modulo 256. A job covers descriptors address to
address + count - 1, modulo 256.

A multicast writes the same addresses in each named slice's own memories, or
starts the same range in each, and it reaches every named slice in the same
cycle. A job that follows a load in the stream reads the loaded data.

Load latency
------------

Counting the edge at which a data beat is handshaken at s_axis as edge 1, its
word is written into the slice SRAM at edge 4, three edges later. This holds
for every accepted load word without exception, because no beat is accepted
behind a header that waits.

Counting the edge at which its header is handshaken as edge 1, a START_JOB
reaches the slice input register of every named slice at edge 3, which is edge
0 of the slice pipeline.


Result stream
=============

Each finished row is one beat and one packet.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Content
   * - m_axis_tdata
     - the four FP32 sums of the row of blocks, block row r in bits
       32r+31:32r
   * - m_axis_tid
     - slice index
   * - m_axis_tuser
     - row index: 0 for the first row that a job emits on its slice, counting
       up by one for each later row of that job
   * - m_axis_tlast
     - 1

The row index is 8 bits wide and restarts at 0 with each job. A row whose sums
began in one job and that is closed by a block of a later job is reported with
the index of the later job. A job of at most 256 descriptors emits at most 256
rows, so the index never wraps.

Rows from one slice leave in the order that slice finishes them. When several
slices have rows waiting, the collector takes them round-robin. Beyond that,
the order across slices is free. m_axis_tvalid falls without a transfer only
when rst_n asserts. Without contention a row reaches the port within three
cycles of leaving its slice.


APB registers
=============

The register file is in the pclk domain. An unmapped address or a write to a
read-only register returns apb_pslverr and has no effect. Reads of
write-only registers return 0. Reserved bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 15 12 64

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x53504D56
   * - 0x004
     - CONFIG
     - RO
     - [3:0] ROWS, [7:4] slices - 1 (7), [15:8] result credits (2)
   * - 0x008
     - STATUS
     - RO
     - [7:0] slice has a running job, [15:8] slice has a pending job, [16]
       clk domain out of reset, [17] stream held for BIST
   * - 0x00C
     - ERROR
     - RW1C
     - [0] opcode, [1] field, [2] length (sticky)
   * - 0x010
     - BIST_CTRL
     - WO
     - [0] write 1 to start BIST
   * - 0x014
     - BIST_STATUS
     - RO
     - [1:0] 0 idle, 1 busy, 2 done, 3 aborted. [8] any macro failed.
   * - 0x018
     - BIST_FAIL0
     - RO
     - bit m set when macro m failed, macros 0 to 31
   * - 0x01C
     - BIST_FAIL1
     - RO
     - [7:0] macros 32 to 39
   * - 0x020
     - PERF_CTRL
     - WO
     - [0] snapshot, [1] clear
   * - 0x024
     - PERF_ROWS
     - RO
     - block rows retired by all slices (snapshot)
   * - 0x028
     - PERF_CYCLES
     - RO
     - cycles from the first to the last retirement, inclusive, 0 if none
       (snapshot)
   * - 0x02C
     - PERF_STALLS
     - RO
     - cycles of that span in which the result stream was held back
       (m_axis_tvalid 1, m_axis_tready 0), from release 2.1 (snapshot)

With ROWS = 2, CONFIG reads 0x00000272. The STATUS and ERROR bits cross from
the clk domain through one synchronizer each, so bits that change together can
be seen in different reads. A read that follows a completed ERROR clear shows
the cleared bits, unless a new error has set them again.

Handshake
---------

Reads and writes that stay in the pclk domain take no wait states, with
apb_pready high in the access phase. A write to ERROR, BIST_CTRL or PERF_CTRL
that sets any of the register's defined bits crosses to the clk domain by a
four-phase request and acknowledge, and apb_pready stays low until the clk
domain acknowledges. A write that sets none of them completes at once and has
no effect.

A crossing write issued while the clk domain is in reset waits, and it
completes and takes effect normally after the reset ends. A clk reset that
cuts a request before its acknowledge ends the write with apb_pslverr once the
clk domain is out of reset. A BIST start cut in this way leaves BIST_STATUS
reading aborted. A crossing write counts as issued in reset when rst_n
asserts before the end of its first access cycle.

BIST
----

Macro m of slice s is macro number 5 s + m, with m = 0 for desc, 1 val0, 2
val1, 3 xbuf0 and 4 xbuf1. A write of 1 to BIST_CTRL[0] completes when the clk
domain accepts the start, and BIST_STATUS then reads busy. The run stops the
input stream at the next packet boundary (no header is accepted, STATUS[17] set),
waits until no slice has a running or pending job and the loads in flight
have landed, and tests all 40 macros. It ends with BIST_STATUS done, the fail
flags in BIST_FAIL0 and BIST_FAIL1, and the stream released. The stream is
released at the edge that sets the done status, before BIST_STATUS reads
done. All SRAM contents are lost, so descriptors, values and x must be
reloaded. The fail flags are cleared when the clk domain accepts a new start,
and after an aborted run they read 0. BIST_STATUS[8] and the fail registers
are valid only while BIST_STATUS reads done.

A write to BIST_CTRL while BIST_STATUS reads busy does not cross to the clk
domain. It completes without wait states, returns apb_pslverr whatever its
data, and has no effect.

Performance counters
--------------------

The clk domain counts the block rows that all slices retire, empty blocks
included, and the cycles from the first to the last cycle with a retirement,
inclusive. Both counters wrap at 2\ :sup:`32`. A snapshot copies both counts
into PERF_ROWS and PERF_CYCLES. A clear sets the counters and the snapshot
registers to zero, so PERF_ROWS and PERF_CYCLES read 0 after a clear alone. A
write with both bits set only clears. A clk reset clears the counters but
keeps the last snapshot. The measured rate is 4 PERF_ROWS / PERF_CYCLES
multiply slots per cycle.

Release 2.1 adds PERF_STALLS, the number of cycles of the PERF_CYCLES span in
which the result stream was stalled, so that software can tell a rate held down
by back-pressure from one held down by sparse data. The share of the span with
back-pressure is PERF_STALLS / PERF_CYCLES, and PERF_STALLS never exceeds
PERF_CYCLES. Earlier releases answer a read of 0x02C with apb_pslverr.

The port condition is registered once before it is counted. Let F and L be
the clk edges at which the first and the last retirement since the last clear
or clk reset are counted, so that PERF_CYCLES is L - F + 1. PERF_STALLS is the
number of edges n, F - 1 <= n <= L - 1, at which m_axis_tvalid was 1 and
m_axis_tready was 0. Each counted cycle thus pairs with the port's state one
edge before it. Stalls before edge F - 1 and after edge L - 1 are never
counted, so back-pressure after the last retirement of a run leaves
PERF_STALLS unchanged however long it lasts.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - PERF_STALLS
   * - snapshot taken at clk edge s
     - the count as of the last retirement counted at or before edge s - 1,
       taken in the same edge as PERF_ROWS and PERF_CYCLES. A stall at edge
       s - 1 or later is not in it, whether or not the port is stalled then.
   * - clear taken at clk edge c
     - the counts and the snapshot read 0. Counting restarts with the next
       retirement, whose edge becomes F, so a stall at edge c - 1 or earlier
       is never counted.
   * - both PERF_CTRL bits set
     - clear only
   * - clk reset (rst_n) alone
     - counts cleared, the snapshot and the pclk register kept, so reads
       return the last snapshot until the next one
   * - pclk reset (presetn) alone
     - the pclk register reads 0 until the next snapshot. The clk-side counts
       run on.
   * - count above 2\ :sup:`32` - 1
     - wraps to 0, like PERF_ROWS and PERF_CYCLES
   * - write to 0x02C
     - apb_pslverr, no effect


Ordering and holds
==================

A packet that must wait is handshaken normally, and its header is held in the
input register. s_axis_tready is low in every cycle in which the input
register holds a header that has not been taken, from the cycle after its
handshake until it is released, so no beat is accepted behind a held header.
The dispatcher decides from its job records. A record is set when the
dispatcher issues a start and cleared by that slice's job_done, which comes
when the job's last SRAM read has been issued. A held packet also holds the
packets behind it, whichever slices they name.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests that meet
     - Outcome
   * - WRITE_DESC or WRITE_VALUE to a slice with a running or pending job
     - held until the slice has neither
   * - WRITE_X to a buffer that a running or pending job of a named slice
       reads
     - held until no such job remains. A write to the other buffer proceeds
       at once.
   * - START_JOB to a slice with a pending job
     - held until the pending job becomes the running one
   * - START_JOB to a slice with only a running job
     - accepted at once, and the new job is pending
   * - a multicast of any opcode
     - held until the condition holds for all named slices at once
   * - two packets to different slices
     - processed in stream order, with no overtaking
   * - rows from several slices for the result port
     - taken round-robin, order across slices otherwise free
   * - result back-pressure (m_axis_tready low)
     - rows wait in the top's per-slice FIFOs and the slices' result queues,
       and a slice with a full queue stops issuing blocks. No row is lost or
       repeated, and each slice's order is kept.
   * - BIST start during traffic
     - the stream stops at the next packet boundary: s_axis_tready is low
       whenever the next beat would be a header, and STATUS[17] reads 1. A
       header accepted before the request, even one waiting on a job record,
       completes its packet first. Running and pending jobs finish their reads
       and loads land before the test starts.
       The stream is held until BIST ends, and results of finished jobs still
       leave on m_axis.
   * - malformed header meeting a job-record hold
     - dropped at once without waiting
   * - malformed header meeting a BIST hold
     - is not accepted until BIST ends, like any other header
   * - ERROR write-one-to-clear in the same cycle as a new error of that bit
     - the error stays set
   * - APB write to ERROR, BIST_CTRL or PERF_CTRL during a clk reset
     - waits with apb_pready low, then takes effect after the reset ends
   * - APB read during a clk reset
     - completes at once with the clk domain's reset values, STATUS[16]
       reads 0

Malformed packets
=================

A malformed packet sets a sticky bit in ERROR. The host must reload the target
range after any error. Beats that are discarded are still accepted on the
port.

A header is checked in a fixed order, and only the first fault found sets its
bit. The opcode is checked first, so an unknown opcode sets bit 0 alone. The
fields come next for every known opcode, START_JOB included, and a fault there
sets bit 1 alone. The length against tlast is checked last and sets bit 2. A
count above 256 is never truncated, so a header with a count of 300 starts no
job and writes nothing.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Fault
     - ERROR bit
     - Outcome
   * - unknown opcode
     - 0
     - the packet is discarded up to and including its tlast
   * - slice mask 0, or count 0 or above 256
     - 1
     - the packet is discarded up to and including its tlast
   * - bad header with tlast set
     - 0 or 1
     - the header alone is dropped
   * - START_JOB header without tlast
     - 2
     - no job starts, and beats are discarded up to and including tlast
   * - write header with tlast set
     - 2
     - nothing is written
   * - write with tlast on a data beat before the last
     - 2
     - each data beat up to and including the tlast beat is written, and
       the command ends there
   * - write whose last data beat lacks tlast
     - 2
     - all count beats are written, and later beats are discarded up to and
       including tlast, even those that look like headers

A header with any fault, its own tlast included, is dropped at once. A write
whose header has none is held like any other write, whatever its data beats
later show.


Resets
======

Each domain can be reset alone. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - rst_n
     - s_axis_tready and m_axis_tvalid drop in the cycle rst_n asserts. Every
       clk-domain register resets: job records, jobs, queues, result FIFOs,
       ERROR, the performance counters and the BIST controller. A row that
       was presented and not taken is lost. SRAM contents are kept, except
       words whose beat was accepted within the three cycles before rst_n
       asserted, which may or may not be written. A BIST run in progress ends,
       and BIST_STATUS reads aborted. A done or idle BIST_STATUS and the fail
       flags are kept. The clk logic leaves reset together with the slices, so
       s_axis_tready rises after the fourth clk edge that follows the rise of
       rst_n, and the first beat can be accepted at the fifth. The first beat
       taken after rst_n is a header, so the tile network restarts the
       command stream at a packet boundary.
   * - presetn
     - apb_pready drops at once. It is low through the third pclk edge after
       presetn rises, so a transfer completes at the fourth edge at the
       earliest. The register file resets (BIST_STATUS idle, fail flags 0). A
       transfer may start in the first pclk cycle after presetn rises, and a
       transfer whose setup phase falls before the release completes once the
       logic is out of reset. The streams and jobs carry on. A BIST run in the clk
       domain completes and holds the stream until it ends, but it is not
       reported, so a new start may wait up to about 2,600 clk cycles for it.
       A write that was crossing to the clk domain when presetn asserted may
       or may not take effect.


Slice ports
===========

All slice pins are on the north edge. The outputs are driven from registers.
The inputs are registered at the boundary, except test_mode, scan_en and
scan_in. rst_n is registered once more in the slice, so the slice ignores its
other inputs until the second edge after rst_n rises.

.. list-table::
   :header-rows: 1
   :widths: 15 8 15 62

   * - Port
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, registered in the top and again in the
       slice
   * - test_mode
     - in
     - 1
     - clock-gate test enable
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - scan_in
     - in
     - SCAN_CHAINS (14)
     - chain inputs
   * - scan_out
     - out
     - SCAN_CHAINS (14)
     - chain outputs, 0 in the RTL and driven by the stitched chains in the
       netlist
   * - ld_valid
     - in
     - 1
     - write this cycle
   * - ld_kind
     - in
     - 2
     - 0 descriptor memory, 1 value memory, 2 x buffer 0, 3 x buffer 1
   * - ld_addr
     - in
     - 8
     - word or line address
   * - ld_data
     - in
     - 256
     - descriptor and x words in bits 63:0, a value line in all bits
   * - job_start
     - in
     - 1
     - start pulse. The job runs, or waits as pending behind a running one.
   * - job_first
     - in
     - 8
     - first descriptor index
   * - job_count
     - in
     - 9
     - descriptors in the job, 1 to 256
   * - job_xbuf
     - in
     - 1
     - x buffer the job reads
   * - job_done
     - out
     - 1
     - one-cycle pulse when the job's last descriptor, x and value reads have
       been issued
   * - job_retire
     - out
     - 3
     - block rows sent to the multiplier array this cycle, 0 to ROWS, empty
       blocks included
   * - res_valid
     - out
     - 1
     - a finished row, at most one per cycle, sent only while a credit is
       held. Reset to 0.
   * - res_row
     - out
     - 8
     - row index within the job, not reset
   * - res_data
     - out
     - 128
     - four FP32 sums, row r in bits 32r+31:32r, not reset
   * - res_credit
     - in
     - 1
     - one-cycle pulse that returns one credit. The slice holds two credits
       (RES_CREDITS) after reset.
   * - bist_en
     - in
     - 1
     - BIST select, connects all five SRAMs to the BIST inputs
   * - bist_clear
     - in
     - 1
     - clears the five fail flags
   * - bist_ce
     - in
     - 1
     - BIST access this cycle, all five macros
   * - bist_we
     - in
     - 1
     - 1 write, 0 read and compare
   * - bist_addr
     - in
     - 8
     - address
   * - bist_data
     - in
     - 1
     - value of all data bits written, or expected on a read
   * - bist_fail
     - out
     - 5
     - sticky fail flag per macro: 0 desc, 1 val0, 2 val1, 3 xbuf0, 4 xbuf1

A word on the ld\_\* pins at edge k is written into the SRAM at edge k+1. The
top never sends a load to a memory that a running or pending job of the slice
can still read. A failing read on the bist\_\* pins at edge k shows on bist_fail
from edge k+3.
