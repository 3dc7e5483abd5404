===========================================
Sparse matrix-vector engine integration
===========================================

``spmv_engine`` is delivered as one hard block for each compute tile of the
accelerator. It holds eight copies of the hardened slice ``spmv_slice``
(``u_slice0`` to ``u_slice7``, five SRAM macros each) under a north strip of
its own logic, and it is built in ASAP7 in two speed grades of the core
clock, 0.9 GHz and 1.0 GHz. The slice is also delivered on its own, as an
abstract with timing views, because the top is timed and routed against it.
Behaviour at the ports and registers is given in the Interface document, and
the design in the Specification.

Each figure below names the run that made it, from the table of runs in
Runs. "Release run" means the run of release 2.0 (Runs, section Release
2.0, commit 833f051), in which both levels are at SIGNOFF PASS at both
grades.
Figures that rest on the SRAM macros' typical-only view are estimates
(section Estimated and unchecked items).


Speed grades
============

The grades are specified in the Specification, section Speed grades. One
layout per level serves both grades, so the GDS, abstract, Liberty views,
netlist and parasitics are the same at both. Each grade has its own sign-off
configurations and its own constraints, in which the grade sets the core
period, the stream budgets and the bounds that follow from the period. The
APB clock (5.0 ns), the scan shift period (10 ns), the APB budgets, the
corners, the uncertainty and every other target are the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 16 20 40 24

   * - Grade
     - clk in func and mbist
     - Sign-off configurations
     - Name in hand-off files
   * - 0.9 GHz
     - 1.111 ns
     - spmv_slice, spmv_engine
     - 0p9ghz
   * - 1.0 GHz
     - 1.000 ns
     - spmv_slice_1ghz, spmv_engine_1ghz
     - 1p0ghz

Release 1.2 was signed off at 0.9 GHz only, so the release-run figures below
are of that grade. Clock insertion and clock references do not depend on the
grade, because the period moves no clock arrival.


Release 2.1: stall counter
==========================

Release 2.1 hands over the top as a functional ECO on the layout of release
2.0, which adds the read-only register PERF_STALLS at 0x02C (Interface,
section Performance counters). Nothing changes at the ports: the top's port
list, pin shapes, pin order, outline and power grid are those of release 2.0,
and a read of 0x02C now completes without apb_pslverr. The slice is handed
over unchanged, with the same GDS, abstract, Liberty views and clock tree
table as in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 2.1
   * - slice GDS, LEF, Liberty, netlist, SPEF, SDC
     - as in release 2.0
   * - top GDS, netlist, SPEF
     - from the ECO layout, which adds 129 registers and their logic in the
       north strip and moves no released cell
   * - top SDC
     - the same constraint sources, with the clock references resolved on
       the ECO layout
   * - scan map
     - the new registers stand in the top's clk chains and in the pclk chain,
       each chain at most 400 flops
   * - BIST map
     - unchanged

The ECO layout is judged by the configurations spmv_engine_eco and
spmv_engine_eco_1ghz, against the released routed DEF as their start.

Slice abstract
==============

Outline and layers
------------------

The slice is a rectangle of 123.93 x 115.02 um (2,295 sites by 426 rows of
0.054 x 0.27 um), with its origin at the southwest corner and placed in R0.
It routes on M1 to M5, and the abstract obstructs M1 to M5 over the whole
outline, so the top may cross a slice on M6 and above only. The five SRAMs
stand in a row along the south edge and are covered by the same obstruction.

Pins
----

Every signal pin is on the north edge, on M5, as a 0.024 x 0.084 um shape on
the slice's own M5 tracks. The pins are spread from 0.5 um inside the west
corner to 0.5 um inside the east corner in the order below, west to east.
The load groups stand over the two SRAM gaps, the result pins over the
accumulators.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins, west to east
     - Position
   * - ld_data[64] to ld_data[255]
     - over the value gap, west end
   * - job\_\*, bist\_\*, clk, rst_n, test_mode, scan_en, scan_in[13:0],
       scan_out[13:0]
     - middle of the edge, clk at x = 59.23 um
   * - res_credit, res_data[127:0], res_row[7:0], res_valid
     - over the accumulators, x = 68.8 to 104.0 um
   * - ld_data[0] to ld_data[63], ld_addr, ld_kind, ld_valid
     - over the x gap, east end

Supply pins and straps
----------------------

The slice grid has M1 and M2 rails on every row and M5 straps that run the
full height. The straps are 0.12 um wide, in VDD and VSS pairs 0.072 um apart,
and repeat every 4.32 um from an offset of 0.3 um, 29 pairs. The supply pins are the M5
straps, which the top reaches from its M8 mesh through via stacks. The rails
of M1 and M2 are not pins, because a top that joins a slice only where rails
meet its grid feeds the whole slice through one point (record Top level, first
pass to GDS, section Static drop). The top row of the core is left out of the
floorplan, because the north pins take the M5 tracks along that edge and no
strap can reach its upper rail.

Clock
-----

clk is the only clock pin. The slice tree is built from the pin with SLVT
buffers and has about six levels. Each SRAM clock pin has a buffer of its
own.

The slice's views stage writes the slice's own tree at each corner into
views/spmv_slice_clock_CORNER.tcl of the slice build, and the top's clock
balancing reads it from there. Each file gives, for the rising clk edge with
the 5% derates, the mean arrival over the slice's registers, the earliest early
and latest late arrival, and the lowest and highest mean arrival of one
register. The same figures hold at both grades.

The table below is generated from those files by handoff/slice_clock_table.py
(``make handoff`` writes it for the slice it hands off and compares it with
this copy, doc/slice_clock_tree.rst, which it can also write again with
``make doc-slice-clock``).

.. include:: slice_clock_tree.rst

The slice's sign-off in the release run reports 183.2 ps of mean clock
arrival at SS and 21.4 ps of skew, with the input driver in front of the
clock pin, which the views leave out.

The top must bring the clock to each slice pin early by the slice's own
insertion, so that the slice registers are clocked together with the top's
registers. At SS the pin must lead the mean arrival at the top's port
registers by the mean of the table (169.0 ps). Because no register may be
reached later than 595 ps after the engine's corner pin, the late arrival at a
slice pin must be at most 595 - 190.1 = 404.9 ps after the corner pin at SS.

Port budgets
------------

Every functional slice port is registered on the slice side, so each boundary
path is a wire between a top register and a slice register. The budgets are
set against the mean clock arrival at the slice registers and are the same
in every mode and at both grades.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Ports
     - Input delay
     - Output delay
     - Reason
   * - all inputs
     - 0 to 400 ps
     -
     - pays for the top's column register (about 105 ps derated), half the
       100 ps skew bound, and about 245 ps of repeated route down to a
       lower-row pin. The slice keeps 711 ps to its port register at
       0.9 GHz and 600 ps at 1.0 GHz, 676 and 565 ps after the setup
       uncertainty.
   * - all outputs
     -
     - 0 to 600 ps
     - a slice output leaves a register through at most a buffer, so 600 ps
       are left to the top for the route back over the upper row (about
       510 ps), its setup (about 40 ps) and half the skew bound, whatever
       the period

The modes differ only in what is held constant. In the functional mode
scan_en and test_mode are 0 and the BIST select is off. In the memory BIST
mode scan_en and test_mode are 0 and the BIST select is on. In scan shift
scan_en and test_mode are 1 and the period is 10 ns. test_mode, scan_en and
scan_in are the only inputs without a boundary register.

Drive and load
--------------

Inputs are driven by a BUFx4f_ASAP7_75t_R and outputs load 8 fF, at both
levels. The Liberty views are written without the input driver, because the
model would count its delay into every arc. A top that uses the views must
therefore time the slice inputs from its own drivers.

Power and static drop
---------------------

The slice draws 37.8 mW at the workload at 0.9 GHz and 39.8 mW at 1.0 GHz
(release run, estimate). Of this,
the analysis of static drop takes 3 mW for each 256x64 macro and 5 mW for each
256x128 macro, 19 mW in all. The 3% drop limit is shared out as 0.5% inside
the slice and 2.5% in the top, because their drops add. The slice drops
0.293% at 0.9 GHz and 0.326% at 1.0 GHz (release run, worst of VDD and VSS),
which leaves 0.174 points of its share in hand at the faster grade.


Engine
======

Outline and pins
----------------

The engine is 530.874 x 265.68 um (141,043 um\ :sup:`2`, release run),
against a limit of 142,200 um\ :sup:`2`. The slices stand in two rows of
four, all in R0, below a strip of 88 rows along the north edge. The top routes on M1 to M7 and uses M6 and
M7 over the slices. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Ports
     - Edge
     - Layer
     - Position
   * - apb\_\*, pclk, presetn, rst_n
     - north
     - M7
     - west end, x = 1.2 to 39.8 um
   * - s_axis\_\*
     - north
     - M7
     - x = 40.4 to 260.5 um, above the dispatcher
   * - m_axis\_\*
     - north
     - M7
     - x = 261.8 to 528.9 um, above the collector
   * - test_mode, scan_en, scan_in, scan_out
     - west
     - M4 and M6, alternating, 0.108 um pitch
     - each scan port beside the slice row or the strip that its chain
       lies in
   * - clk
     - southwest corner
     - M6
     - x = 0, y = 0.99 um

Power grid and supply pins
--------------------------

The engine adds a mesh on M8 and M9 over its whole outline. M8 straps are
1.1 um wide, a VSS and a VDD strap 1.015 um apart in each pair, and repeat
every 4.23 um from an offset of 1.38 um, so that a pair lies either side of
the line along which each slice row's straps are fed. M9 straps are 1.98 um
wide, 1.0 um apart in each pair, and repeat every 6.25 um. Over the slices
each crossing of an M8 strap with a slice strap of its net holds eight single
cuts at 0.13 um from M5 to M8, each with its own M6 and M7 pad. Stacks of three
rows of cuts join the M8 straps to the strip's and the channels' own grid.
The specification derives these sizes.

The supply pins model the tile's upper grid as a fine bump array. Each M9
strap carries a pin every 50 um north, starting 25 um from the south edge,
as a square as wide as the strap, so no point of a strap is more than 25 um
from a feed. The tile must feed every such pin. The routed database handed
off now also lists the ends of its M1, M2 and M8 grid at the die edge as
supply pins. They are not feed points and may be left open.

Clock
-----

The core clock enters at the southwest corner, where the tile's clock spine
ends. A trunk placed by script runs along the channel between the slice rows
to a root at the centre and branches with matched delay to the eight slice
pins and to the strip's tree. The spine must treat the corner pin as a sink
with an insertion delay inside the engine of 523.8 ps at SS (flat, with the
5% derates, release run) and a limit of 595 ps. The skew across all
registers of both levels is 53.2 ps against 100 ps (release run). The
insertion, the skew and their limits are the same at both grades. pclk
enters on the north edge, beside the register file.

Resets
------

rst_n resets the clk domain and presetn the pclk domain. Both assert
asynchronously and are released through a two-flop synchronizer in their own
domain, so no order of release is required and either domain can be reset
alone. The effect of each reset alone is given in Interface, section Resets,
and summarised here.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect seen at the ports
   * - rst_n
     - s_axis_tready and m_axis_tvalid drop in the cycle rst_n asserts. Jobs,
       queues, error flags, counters and any BIST run are lost, and a BIST
       run reads aborted. SRAM contents are kept. s_axis_tready rises after
       the fourth clk edge that follows the release, so the first beat can be
       taken at the fifth. APB writes that must cross to the clk domain wait
       until it is out of reset.
   * - presetn
     - apb_pready is low until the register file is out of reset (Interface,
       section Resets), and the register file returns to its reset values. Both streams and running
       jobs carry on. A BIST run in progress completes but is not reported.

Port budgets
------------

The tile network must meet these budgets. They count from the clock arrival
at the engine's own registers, that is the mean clock arrival over the top
level's own registers (the strip) at each corner, named by the register clock
pin nearest that mean, as the top's sign-off resolves it with the slices read
as blocks. Every stream and APB port path starts or ends at a strip register,
the tile network exchanges data only with those registers, and the sign-off
holds the port registers within 30 ps of that mean. The slices' registers
never see a port, so their later clock arrival does not move the budget. The
minimum delay is 0 ps for hold. The stream budgets are 45% of the core period
in and 50% out at both grades, because the tile network keeps the same share
of the cycle on its side. They apply in every mode, scan shift included.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - Ports
     - Input, 0.9 GHz
     - Output, 0.9 GHz
     - Input, 1.0 GHz
     - Output, 1.0 GHz
     - Against
   * - s_axis\_\*, m_axis\_\*
     - 500 ps
     - 555 ps
     - 450 ps
     - 500 ps
     - clk
   * - apb\_\*
     - 2.0 ns
     - 2.0 ns
     - 2.0 ns
     - 2.0 ns
     - pclk
   * - test_mode, scan_en, scan_in[124:0], scan_out[124:0]
     - 500 ps
     - 555 ps
     - 450 ps
     - 500 ps
     - clk
   * - scan_in[125], scan_out[125]
     - 2.0 ns
     - 2.0 ns
     - 2.0 ns
     - 2.0 ns
     - pclk, since that chain holds the pclk flops

rst_n and presetn are asynchronous. Their paths to the reset synchronizers,
and the paths between clk and pclk, are bounded by one core period of the
grade (1,111 ps or 1,000 ps) in every mode.

The reference pins and the means they stand for are the same in every mode
and at both grades. The hand-off of the release run printed the same pin,
mean and slice-pin arrival for both grades in every mode and corner.
Arrivals are taken midway between early and late, with the 5% derates. The
figures below come from the release run, as the constraint generator prints
them (clock_reference.tsv of the hand-off).

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 28 12

   * - Corner
     - clk reference pin
     - Mean (ps)
     - pclk reference pin
     - Mean (ps)
   * - SS
     - u_collect.g_queue[1].u_fifo.entry_q[1][110]$_DFFE_PP_/CLK
     - 447.9
     - u_apb.perf_rows_q[14]$_DFFE_PP_/CLK
     - 76.8
   * - TT
     - g_column[1].u_column.slice_ld_data[38]$_DFF_P_/CLK
     - 353.9
     - u_apb.bist_fail_q[39]$_DFFE_PP_/CLK
     - 59.9
   * - FF
     - u_dispatch.addr_q[7]$_DFFE_PP_/CLK
     - 306.2
     - u_apb.perf_cycles_q[7]$_DFFE_PP_/CLK
     - 51.5

The clock reaches each slice pin ahead of the strip's registers, and the
slice's own tree then adds its insertion (a mean of 183.2 ps at SS, 140.2 ps
at TT and 118.5 ps at FF over the slice's registers, release run). The
arrival at each slice's clk pin, read with the slice as a block, is:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pin, release run
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - u_slice0/clk
     - 278.0
     - 227.9
     - 203.5
   * - u_slice1/clk
     - 277.3
     - 227.3
     - 202.8
   * - u_slice2/clk
     - 284.4
     - 234.0
     - 209.5
   * - u_slice3/clk
     - 292.6
     - 242.3
     - 217.8
   * - u_slice4/clk
     - 270.5
     - 224.2
     - 201.5
   * - u_slice5/clk
     - 269.3
     - 223.0
     - 200.4
   * - u_slice6/clk
     - 273.3
     - 226.8
     - 204.2
   * - u_slice7/clk
     - 270.5
     - 224.1
     - 201.4

The committed port constraints find the reference with a procedure of the
sign-off environment (``at_mean_arrival``) while sign-off reads them. The
hand-off constraints carry it resolved instead, as a ``-reference_pin`` on the
pin of the table, in one file for each mode and corner, so that a timer
outside that environment reads the same budgets. Inputs are driven by a
BUFx4f_ASAP7_75t_R and outputs load 8 fF.

Flat timing (the project's own check) times both levels flat against the
same top reference pin, read off the top's routed layout, with setup at SS
and hold at SS and at FF. At both corners in each mode it also gives the worst
hold slack of the stream outputs (m_axis\_\* and s_axis_tready) under three
readings of the reference: the mean over every register of the flat design,
over the top's own registers, and over the port registers (those with a path to or from a stream port). Moving the reference
later by d lowers an output's hold slack by d, so the readings follow from the
timed slack and the three means. They keep the clock reconvergence credit of
the timed pin, which lies in the collector's tree, so they read more slack
than timing against a slice register near the same mean would give (16.7 ps
more at FF in a session on the router's parasitics). The check fails if any
reading leaves less than 5 ps.

Scan
----

Scan shift runs both clocks at 10 ns (100 MHz) with test_mode and scan_en
held at 1. test_mode also bypasses the reset synchronizers, which are the
only flops off the chains, and opens the clock gates. The engine has 126
chains, each from scan_in[k] to scan_out[k]. Bit 14 s + c is chain c of slice
s, and bits 112 to 125 are the strip's own chains. A full load takes 377
shift cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Chains (release run)
     - Clock
     - Flops
     - Lie in
   * - 0 to 111
     - clk
     - 376 or 377
     - slice s = k / 14, its chain k mod 14
   * - 112 to 124
     - clk
     - 333 or 334
     - the strip
   * - 125
     - pclk
     - 200
     - the strip

Every scan flop passes the inverse of its data on (SDFH, QN output), so a
chain of odd length inverts. The scan map gives each chain's length,
inversion and first and last flop.

Memory BIST over APB
--------------------

BIST runs March C- on all 40 macros in one parallel pass at the core clock.
Macro m of slice s is macro 5 s + m, with m = 0 for desc, 1 val0, 2 val1,
3 xbuf0 and 4 xbuf1. Its pass or fail bit is bit 5 s + m of BIST_FAIL0 for
macros 0 to 31 and bit 5 s + m - 32 of BIST_FAIL1 for macros 32 to 39. The
BIST map lists each macro with its instance, collar and bit, and the cycles of
its first and last access counted from the edge that takes the start on a
quiet engine. These are 9 and 2,568 for every macro, because all 40 run
together.

#. Read STATUS (0x008) until bit 16 reads 1, so the clk domain is out of
   reset.
#. Write 1 to BIST_CTRL (0x010). The write completes when the clk domain has
   accepted the start, and BIST_STATUS (0x014) then reads busy (1).
#. The engine stops the input stream at the next packet boundary (STATUS bit
   17 reads 1), lets running and pending jobs finish their reads and lets
   loads in flight land. Results of finished jobs still leave on m_axis.
#. The run then takes 2,584 clk cycles: 8 to settle, 2,560 accesses (10
   operations on each of 256 words) and 16 to drain the compares. That is
   2.87 us at 0.9 GHz and 2.58 us at 1.0 GHz. Poll BIST_STATUS until bits
   1:0 read done (2), or aborted (3) after a clk reset.
#. Read BIST_STATUS bit 8 (any macro failed), BIST_FAIL0 (0x018) and
   BIST_FAIL1 (0x01C). They are valid only while BIST_STATUS reads done.
#. Reload descriptors, values and x, because every SRAM content is lost.

The testbench measures 2,592 cycles from the end of the start write to the
first read that returns done, which adds the synchronizers and the polling
read to the run. A write to BIST_CTRL while a run is busy returns
apb_pslverr and has no effect.

Power by mode
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Mode
     - Engine
     - Source
   * - functional, workload, 0.9 GHz
     - 313.8 mW at TT (302.5 mW in the slices)
     - release run, estimate
   * - functional, workload, 1.0 GHz
     - 330.9 mW at TT (318.5 mW in the slices)
     - release run, estimate
   * - memory BIST
     - not measured
     -
   * - scan shift
     - not measured
     - 

The static drop of the engine is 1.86% on VDD and 1.97% on VSS at 0.9 GHz,
and 1.96% and 2.07% at 1.0 GHz (release run), against its 2.5% share, worst
where the analysis feeds the strap midpoints of u_slice4; 0.43 points of the
share are left in hand at the faster grade. With the slice's drop the sum is
2.26% at 0.9 GHz and 2.40% at 1.0 GHz, within the 3% limit.


Hand-off views
==============

``make handoff`` builds the views into build/handoff from the routed
database of each level and the sign-off runs of both grades that judged it
(build/signoff/spmv_slice and spmv_engine at 0.9 GHz, spmv_slice_1ghz and
spmv_engine_1ghz at 1.0 GHz). It stops if either run read another database
than the routed one, if the two runs of a level differ in netlist or
parasitics, or if a run is of another configuration than its grade's. The
file runs.txt names, for each level and grade, the database, the sign-off run
and its verdict.

Only the constraints, the timing check and the BIST cycle check are made per
grade. Their files carry the grade's name from section Speed grades
(spmv_engine.1p0ghz.func.SS.sdc is the engine's 1.0 GHz constraints in the
functional mode at SS). Every other file serves both grades. The slice's
Liberty views do not depend on the period, because they hold delays and
checks of the layout and no slack: views written from the constraints at
1,111 ps and at 1,000 ps were the same byte for byte at SS, TT and FF (slice
build of commit b93345b).

.. list-table::
   :header-rows: 1
   :widths: 38 40 22

   * - File
     - Use
     - Made by
   * - spmv_slice/spmv_slice.lef
     - abstract for the top's floorplan and routing
     - slice flow, views
   * - spmv_slice/spmv_slice\_{SS,TT,FF}.lib
     - timing of the slice as a cell, one corner each
     - slice flow, views
   * - spmv_slice/spmv_slice.gds
     - slice layout, merged into the engine's GDS
     - slice flow, GDS merge
   * - spmv_slice/spmv_slice.v
     - slice netlist, for flat timing and gate-level simulation
     - sign-off runs of the slice
   * - spmv_slice/spmv_slice\_{SS,TT,FF}.spef
     - slice parasitics for flat timing
     - sign-off runs of the slice
   * - spmv_slice/constraints
     - slice constraints by grade, mode and corner
       (spmv_slice.GRADE.MODE.CORNER.sdc), with the slice's own reference
       pin
     - constraint generator, from the routed DEF and the grade's sign-off
       run's parasitics
   * - spmv_slice/spmv_slice_scan_map.csv
     - the slice's 14 chains
     - scan map script, from the slice's routed DEF
   * - spmv_engine/spmv_engine.gds
     - engine layout with the slices in place
     - top flow, GDS merge
   * - spmv_engine/spmv_engine.v
     - engine netlist with spmv_slice as a cell
     - sign-off runs of the engine
   * - spmv_engine/spmv_engine\_{SS,TT,FF}.spef
     - engine parasitics, slices as cells
     - sign-off runs of the engine
   * - spmv_engine/constraints
     - engine constraints by grade, mode and corner
       (spmv_engine.GRADE.MODE.CORNER.sdc)
     - constraint generator, from the routed DEF and the grade's sign-off
       run's parasitics
   * - spmv_engine/spmv_engine_scan_map.csv
     - all 126 chains with the slice each lies in
     - scan map script, from both routed DEFs
   * - spmv_engine/spmv_engine_bist_map.csv
     - the 40 macros, their collars and fail bits
     - BIST map script, from both netlists and the register map
   * - spmv_engine/spmv_engine_bist_run.txt
     - the March C- run and its cycle count against the testbench's of each
       grade's engine run
     - BIST map script
   * - clock_reference.tsv
     - the reference pins and means of both levels and the clock arrival at
       each slice pin, by grade, mode and corner
     - constraint generator
   * - timing/summary.txt
     - setup and hold at SS and hold at FF of the hand-off constraints, timed
       alone, against the figures of the grade's sign-off run
     - hand-off timing check

The SPEF of the three corners are one extraction, because the kit has one set
of RC rules. The sign-off run writes them with its own via resistances, so
they differ from the flow's own parasitics. The runs of both grades extract
the same files, and the hand-off copies those of the 0.9 GHz run. Flat timing
reads the engine's SPEF and each slice copy's with ``read_spef -path
u_sliceN``.

Each constraint file stands alone, with the base and port constraints taken
in and their comments kept, and reads no other file and no environment
variable. The committed constraints take the grade from CORE_PERIOD_PS, so
the generator writes the grade's values in its place (core_period and, at the
engine, stream_input_delay and stream_output_delay), and the second line of
each file states the grade and its core period. The generator reads the
routed DEF and the sign-off's parasitics of one corner in one session, as
sign-off does, and stops on a layout without a clock tree, at a period that is
no grade's, or where it finds no reference pin. The hand-off timing check then
reads the handed-off netlist, SPEF and constraints of each level and grade in
plain OpenSTA, with the cell and macro Liberty and, for the engine, the
slice's view of the corner. It refuses a file that reads the environment or
states another grade, and fails if setup or hold at SS or hold at FF in any
mode is missing or lies more than 1 ps from the figure of the grade's sign-off
run.
OpenSTA passes no clock edge through an ICG whose enable or test enable is
held at 1, which in scan shift would leave the slice's gated registers
unclocked. The generator, this check and flat timing therefore read the kit's
sequential libraries from run-time copies in which the clock gate's arc has no
condition, and a timer that reads the hand-off in scan shift needs the same.

The BIST map script stops if a collar is missing from the slice netlist, if
a fail flag does not compare its own macro's read data, if a macro has no
BIST select at its chip enable, or if an APB fail bit is not loaded from its
own slice pin. It also stops if the testbench's cycle count is more than 27
cycles above or 14 below the run. The scan map script stops on a chain that
is broken, mixes clocks, crosses a slice boundary or misses a scan flop.


Estimated and unchecked items
=============================

- The SRAM macros have a typical-only timing view. They are derated by 10% in
  every mode and corner, and every SRAM path and power figure is an estimate.
- The macros have no layout. DRC and LVS take them as black boxes from their
  abstracts, and the GDS holds only their pins.
- DRC samples windows of 10 um. The release run checked 36 of the slice's
  156 and 292 of the engine's 1,458; further draws on the same layouts are
  counted in Runs, section Release 2.0, DRC coverage. The M4 spacing fault at the stacked x buffers, which an earlier
  engine run found inside the slice, was removed by construction (supply vias
  kept 64 nm clear of every macro pin edge), as the run record "Slice
  closure" shows for all five macros.
- Power in the memory BIST and scan shift modes has not been measured.
- Flat timing (the project's own check) reads sign-off's parasitics of both
  levels, takes the port budgets against the top's reference pin, and runs in
  OpenSTA as sign-off does, with the layout tool's reading beside it. It
  passes on the ECO layout at both grades in func, mbist and shift, with
  +92.2 ps (0.9 GHz) and +27.6 ps (1.0 GHz) of setup at SS, +30.6 ps of hold
  at SS and +7.2 ps of hold at FF (Runs, record "Hold at SS across the
  hierarchy"). The stream outputs keep 221.9 ps of hold at SS and 92.4 ps at
  FF under the mean over every register, and more under the other two
  readings (112.3 ps and 111.3 ps at FF).
- The layout tool's timer counts gate inputs that share a net as switching
  together and reads such cells slower than OpenSTA (one OA331x1 arc 5.5 ps
  slower); that was the cause of the 18.6 ps by which earlier flat checks in
  that tool read the slice's adders slower (Runs, record "Flat timing against
  the slice's views", section The layout tool's timer).
