Top closure: drop, strip and ECO
================================

The top was rebuilt on the slice with its rewritten abstract, whose supply
pins are its M5 straps alone, and with the slice's own ECO stage. Three items
were worked on: the static drop at the slices' supply pins, which stays open,
the height of the strip of top logic, and an ECO stage on the routed top. The
build was taken through GDS with ``make route-top`` and judged
by the sign-off command in the groups named below, by the flat timing check
and by the other top checks of ``checks/checks.mk``.

Static drop
===========

The second whole run (commit 181ded4) failed the drop at the slices::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.1577 % (at most 2), 22.1 mV at u_slice4 (85.639, 83.673)
           fail drop/VSS: 4.2797 % (at most 2), 30 mV at u_slice4 (85.818, 83.725)

The slice abstract listed the ends of its M1 and M2 rails as supply pins
besides the M5 straps, and the record of that run took this to join each
slice to the grid at one rail point. The grid itself was complete: counted in the DEF of the power grid stage, every crossing of an M8
strap with a slice strap of its net carries a stack from M5 to M8, 23 straps
by 18 M8 straps, 414 stacks a net on each slice.

The slice flow now writes the abstract with the M5 straps alone as supply pins
and the lower layers as obstructions. The top's own analysis
(``make ir-top``) reads that view, in place of the run-time copy that it had
made for itself, and gives each slice the power of the slice's own sign-off
run.

Sign-off takes a hardened block's power from a run of that block whose inputs
hold the block's current GDS. The first judging run (``build/so-ir``) found
only a report of the slice before its ECO, so the slices drew nothing and the
drop read 0.63%, all of it in the strip. The slice's power, drop and LVS were
then run on its current GDS (``signoff run signoff/spmv_slice.toml --only
power,ir,lvs``), which gives 37.91 mW a slice and a slice drop of 0.40%, and
the top was judged again with that report in place.

The drop still fails, by the same figure as before::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.1769 % (at most 2), 22.2 mV at u_slice4 (59.892, 57.427)
           fail drop/VSS: 4.2994 % (at most 2), 30.1 mV at u_slice4 (59.7, 57.428)

The abstract was not the cause. Sign-off places each slice strap's share of
the slice current (2.36 mA on VSS) at one node, the midpoint of the strap's
pin shape (57.43 um up the slice), and from there it flows along the strap to
the nearest stacks. Its segment currents on the VSS strap at x = 59.7 um of
u_slice4 show it::

   M5,59.7000,54.4000,M5,59.7000,57.4270,1.208e-03
   M5,59.7000,57.4270,M5,59.7000,60.8000,1.149e-03
   M5,59.7000,54.4000,M6,59.7000,54.4000,8.827e-04
   M5,59.7000,60.8000,M6,59.7000,60.8000,8.249e-04

At sign-off's 0.463 ohm a square the 0.12 um strap has 3.86 ohm/um, so the
3.37 um to the VSS stack at 60.8 um drop 15.0 mV. On VDD the nearest M8 strap
passes 0.43 um from the midpoint, and its stack carries 1.31 mA::

   M5,59.8920,57.0000,M5,59.8920,57.4270,1.754e-03
   M5,59.8920,57.0000,M6,59.8920,57.0000,1.311e-03

yet VDD still reads 22.2 mV. The stack of three cuts on V5, V6 and V7 (11.8,
8.2 and 8.2 ohm a cut) takes about 12 mV of it and the M8 and M9 mesh, at
0.401 ohm a square, the other 10 mV. A stack at the midpoint alone therefore
does not close the drop. The flow's own analysis spreads the slice current
over all nodes of the pins, gives M8 and M9 far less resistance than sign-off,
and reads only 6.7 mV at the slices (its 2.02% and 2.19% lie in the strip,
where it prices the top's cells at default activity, 28.7 mW against the
workload's 11.7), so it cannot stand in for sign-off here.

A fix has to spread each strap's current over more stacks (M8 at a finer
pitch over the slices, with a stack of each net near the strap midpoints),
lower the stack's resistance beyond three cuts a level within the M6 width
limit, and lower the mesh drop, all checked by sign-off at 37.9 mW a slice.
None of this was tried in this pass. The drop stays in the list of open items
with this cause.

Strip height
============

The strip of 96 rows held its cells at 24.8% after placement and 27.1% after
routing. Its height is derived in the specification, section Floorplan, from
the horizontal wires along it (about 460 nets across the busiest cut, at the
west end of the collector) against the tracks of M4 and M6, which give a bound
of 63 rows if the buses spread evenly. They do not, so the height was judged by
global routes of the placed top (``make congestion-top``, the routing stage's
layers and 25% adjustment) at several heights, all on the new abstract:

.. list-table::
   :header-rows: 1

   * - Strip rows (band split)
     - Overflow, total
     - Max H / V
     - Tightest cell
     - Wire length (um)
     - Strip utilization, placed
   * - 96 (0.4)
     - 1,063
     - 6 / 2
     - 105%
     - 872,200
     - 24.8%
   * - 92 (0.4)
     - 1,192
     - 6 / 1
     - 101%
     - 876,483
     - 25.8%
   * - 88 (0.4)
     - 1,203
     - 6 / 2
     - 102%
     - 872,948
     - 26.9%
   * - 88 (0.35)
     - 1,159
     - 6 / 3
     - 104%
     - 890,721
     - 27.0%
   * - 84 (0.4)
     - 1,368
     - 6 / 3
     - 105%
     - 882,139
     - 28.3%
   * - 80 (0.4)
     - 1,657
     - 7 / 1
     - 103%
     - 885,921
     - 29.6%
   * - 80 (0.3)
     - 1,810
     - 6 / 3
     - 103%
     - 903,543
     - 29.5%
   * - 68 (0.3)
     - 3,482
     - 9 / 2
     - 114% (0.6% of the die over 100%)
     - 923,095
     - 34.6%

Usage by layer, before (96 rows) and after (88 rows), at placement:

.. list-table::
   :header-rows: 1

   * - Layer
     - 96 rows: usage, overflow
     - 88 rows: usage, overflow
     - 68 rows: usage, overflow
   * - M2
     - 31.25%, 256
     - 32.53%, 271
     - 35.99%, 566
   * - M3
     - 12.37%, 0
     - 12.42%, 2
     - 15.98%, 0
   * - M4
     - 40.42%, 254
     - 41.76%, 341
     - 44.20%, 1,199
   * - M5
     - 9.55%, 0
     - 9.68%, 0
     - 12.47%, 0
   * - M6
     - 11.84%, 468
     - 11.96%, 565
     - 13.25%, 1,026
   * - M7
     - 14.98%, 85
     - 15.42%, 24
     - 16.91%, 691

At 96 rows 862 of the 1,063 overflow lie in the strip, all horizontal, at
x = 280 to 400 um where the results of columns 0 and 1 meet the load bus to
columns 2 and 3. At 68 rows that place holds 2,669, and vertical overflow
appears over the upper slice row (691 on M7). The strip has 88 rows, which
keeps the overflow within 13% of the 96-row strip and the same maxima, with an
unchanged wire length. The die goes from 530.874 x 267.84 um (142,189
um\ :sup:`2`) to 530.874 x 265.68 um (141,043 um\ :sup:`2`). The routing
stage's global route on the rebuilt top reads 955 overflow (5 / 3 at most,
tightest cell 105%, none of the die over 100%), and the detailed route ends
with no violation.

After routing, the strip holds 4,420 um\ :sup:`2` of cells (35.8% of its rows)
where the 96-row strip held 3,650. The extra area is setup repair after the
clock tree, in mbist mode on the collector's arbiter registers
(u_collect.arb_data_q), which missed by 75 ps at the placement estimate. The
densest box, the collector's, is 47% full.

ECO stage
=========

The routing stage ended with fill and the final files, and no step repaired
the layout on extracted parasitics. Routing now ends after detailed routing
(``9_route.odb``), and ``flow/top/eco.tcl`` runs on that database: the
extraction in a session of its own (it would drop the router's patches from
the database that the ECO writes), both corners read from it, slew, load and
fanout repair with the test inputs free, setup in mbist and func, hold in
every mode at once and again in shift, each with 6 ps in hand, then the
incremental route of the nets whose pins changed, the antenna check, fill and
the final database, DEF, netlist and SPEF.

On the rebuilt top it added 21 buffers, resized 7 cells and routed 53 nets
again, with no violation. Its report (``reports/eco.rpt``)::

   before func  setup     69.1 ps TNS       0.0 ps, hold     9.1 ps TNS      0.0 ps, slew 0 cap 0 fanout 0
   before mbist setup     20.6 ps TNS       0.0 ps, hold     9.1 ps TNS      0.0 ps, slew 0 cap 0 fanout 0
   before shift setup    122.3 ps TNS       0.0 ps, hold     9.1 ps TNS      0.0 ps, slew 0 cap 0 fanout 0
   after  func  setup     69.3 ps TNS       0.0 ps, hold    11.1 ps TNS      0.0 ps, slew 0 cap 0 fanout 0
   after  mbist setup     20.8 ps TNS       0.0 ps, hold    11.1 ps TNS      0.0 ps, slew 0 cap 0 fanout 0
   after  shift setup    122.3 ps TNS       0.0 ps, hold    11.1 ps TNS      0.0 ps, slew 0 cap 0 fanout 0

The 6 ps hold margin leaves room for flat timing, which reads hold at the
slices 4 to 6 ps worse than their views. The kit's technology LEF has no
antenna rules and the library no diode, so antennas are only checked.

Judging runs
============

``signoff run signoff/spmv_engine.toml --only
function,logic,layout,timing,project,lvs --out build/so-top``, which is every
check but drc, on the rebuilt top with the slice at commit 2a27cbd (its
abstract, supply vias and first ECO stage):

.. code-block:: text

   PASS  size, structure, design, crossings, equiv, rtl, placement
   PASS  bench        16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  parasitics, electrical (19 of 19), corners (14 of 14)
   PASS  slack        63 of 63 items passed
   PASS  grid, macros, routing (6 of 6), power (each spmv_slice at 37.91 mW)
   PASS  clocks       24 of 24 items passed
   PASS  constrained, exceptions, sdc (30 of 30)
   PASS  mutants      2 of 2 items passed
   FAIL  ir           0 of 2 items passed
   OPEN  levels       build/signoff/spmv_slice/report.json says PARTIAL
   PASS  goals        2 of 2 items passed
   PASS  faults       2 of 2 items passed
   FAIL  record       17 of 20 items passed
           fail cell_area_um2: 5034.9, recorded as 3977.8 (within 79.6)
           fail setup_slack_ns: 0.037529, recorded as 0.079867 (within 0.0222)
           fail wire_length_um: 8.4101e+05, recorded as 7.8756e+05 (within 1.58e+04)
   N/A   frozen, lock (no locked limits beside this checkout), rebuilt, antenna
   SIGNOFF FAIL spmv_engine (not signed off): 26 passed; failed: ir, record; open: levels

Sign-off's worst slack: setup +111.4 ps in func, +37.5 ps in mbist and +136.3
ps in shift at SS, and hold +10.8 ps at FF in every mode. The record check
compares with the figures of the last whole run, which this build changes;
they are written again by the next whole run with ``--record``. The IR split
check on these two reports::

   PASS  ir drop spmv_slice     0.40%, limit 1%
   FAIL  ir drop spmv_engine    4.30%, limit 2%
   FAIL  ir drop sum            4.70%, limit 3%

The level check read this build's own slice run (power, drop and LVS only),
so it is open. The top was not rebuilt on the slice as it now stands on the
main line (delay cells for hold, every stripped net rerouted), whose whole
run passes.

The flat timing check (``make check-flat-timing``) on the same build::

   PASS  setup func SS          WNS 25.0 ps, TNS 0.0 ps
   PASS  setup mbist SS         WNS 20.8 ps, TNS 0.0 ps
   PASS  setup shift SS         WNS 120.0 ps, TNS 0.0 ps
   PASS  hold func FF           WNS 7.3 ps, TNS 0.0 ps
   PASS  hold mbist FF          WNS 7.3 ps, TNS 0.0 ps
   PASS  hold shift FF          WNS 7.3 ps, TNS 0.0 ps
   PASS  clock insertion        516.8 ps at u_slice5/u_align.aligned[86]$_DFF_P_/CLK over 46512 flops, limit 595 ps
   PASS  clock skew             38.2 ps, earliest 478.6 ps at u_collect.g_queue[2].u_fifo.entry_q[0][57]$_DFFE_PP_/CLK, limit 100 ps

The other top checks on the same build:

.. code-block:: text

   PASS  channels               widest gap 11.880 um, limit 12 um
   PASS  pin sides              485 north, 1 southwest, 254 west
   PASS  scan chains            126 chains from 126 scan_in ports, longest 334 of 400, clocks clk pclk
   PASS  slvt spmv_engine       0.5% (184 of 37745 cells, 8884 LVT, 28677 RVT), limit 25%
   PASS  scan shift slices      112 of 112 chains shift intact
   PASS  scan shift top         14 of 14 chains shift intact
   FAIL  utilization slice      54.0% (4827 of 8931 um2, routed limit 54%)

The floorplan check passes on the placed top (strip and channels at 15.4% of
the free area, limit 70%). The routed-layout check fails only on the slice,
whose ECO took its routed utilization to 54.05%. The SRAM path, BIST cycle
and four-state checks read the slice or the RTL alone and were not run.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Before (181ded4)
     - After
     - Limit
   * - static drop, VDD (sign-off)
     - 3.16%
     - 3.18%
     - 2.0%
   * - static drop, VSS (sign-off)
     - 4.28%
     - 4.30%
     - 2.0%
   * - IR split, slice + top
     - 0.39% + 4.28%
     - 0.40% + 4.30%
     - 1.0% + 2.0%, 3.0% in sum
   * - global-route overflow at placement
     - 1,063 (96 rows)
     - 1,203 (88 rows)
     -
   * - global-route overflow, routing stage
     - 763
     - 955
     -
   * - router violations
     - 0
     - 0
     - 0
   * - setup WNS, func / mbist / shift, SS, sign-off (ps)
     - +79.9 (worst mode)
     - +111.4 / +37.5 / +136.3
     - 0
   * - hold WNS, FF, sign-off (ps)
     - +10.3
     - +10.8
     - 0
   * - setup WNS, func / mbist / shift, SS, flow after the ECO (ps)
     - +45.7 (func)
     - +69.3 / +20.8 / +122.3
     - 0
   * - hold WNS, FF, flow after the ECO (ps)
     - +10.7
     - +11.1
     - 0
   * - setup WNS, func / mbist / shift, SS, flat (ps)
     - +29.3 / +29.3 / +201.5
     - +25.0 / +20.8 / +120.0
     - 0
   * - hold WNS, FF, flat, every mode (ps)
     - +8.5
     - +7.3
     - 0
   * - insertion / skew, flat (ps)
     - 508.1 / 38.2
     - 516.8 / 38.2
     - 595 / 100
   * - die area (um\ :sup:`2`)
     - 142,189 (530.874 x 267.84)
     - 141,043 (530.874 x 265.68)
     - 142,200
   * - strip utilization, routed
     - 27.1% (96 rows)
     - 35.8% (88 rows)
     -

Not run: drc (left for the final run), the SRAM path, BIST cycle and
four-state checks. The flow figures before the change are those of the
record "Top level, first pass to GDS".

Static drop at the top
======================

The last judging run of the old grid failed the drop at the centre of
u_slice4::

   fail drop/VDD: 3.1769 % (at most 2), 22.2 mV at u_slice4 (59.892, 57.427)
   fail drop/VSS: 4.2994 % (at most 2), 30.1 mV at u_slice4 (59.7, 57.428)

Sign-off's solver draws each slice strap's 2.36 mA at the strap's midpoint.
Its current map splits the path to the feed points into three parts, which
add up to the reported figures. On VSS the nearest stacks lay 3.03 and 3.37 um
from the midpoint, and that much of the 0.12 um M5 strap took 14.1 mV. On VDD
an M8 strap passed 0.43 um from it, but its three-cut stack carried 1.31 mA
and took 11.5 mV. M8 and M9 took about 7.8 mV on both nets.

The grid was revised in one step (commits 1cb5555 and 6130bac):

- M8 straps of 1.1 um at 4.23 um a pair, so that the pitch divides the
  126.9 um between the two rows of strap midpoints, with a VSS strap 0.51 um
  below and a VDD strap 0.51 um above each row. The 1.0 um spacing that long
  M8 straps need allows no closer approach for both nets.
- Stacks over the slices split into single cuts with their own M6 and M7
  pads, eight to a crossing at 0.13 um. At 0.11 um the router reported
  268,272 violations on the stacks (M6 pads 56 nm apart where the LEF asks
  72 nm beside wide metal, and M7 pad ends inside their 50 nm keepout), and
  at 0.13 um it reported none.
- M9 straps of 1.98 um in place of 1.6 um, at the same 6.25 um pitch and
  with the same feed points of 1.6 um.

Grid variants were compared first with sign-off's solver and its sheet and
cut resistances on the grid alone, each slice at 37.9 mW. The old grid read
3.12% and 4.25% there, within 0.06% of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - Grid
     - VDD
     - VSS
   * - old grid
     - 3.12%
     - 4.25%
   * - split stacks at 0.1 um, old M8
     - 1.72%
     - 3.16%
   * - split stacks, M8 1.6 um at 5.29 um, VDD strap over the midpoints
     - 1.69%
     - 2.56%
   * - the same with M9 at 1.9 um
     - 1.57%
     - 2.44%
   * - split stacks at 0.1 um, M8 1.1 um centred on the midpoints, M9 1.9 um
     - 2.00%
     - 2.16%
   * - M8 1.6 um centred on the midpoints, M9 1.9 um
     - 2.01%
     - 2.20%
   * - as built: split stacks at 0.13 um, M8 1.1 um centred, M9 1.98 um
     - 2.14%
     - 2.28%

The top was rebuilt with ``make route-top`` and routed with no violations.
Global routing ended with 948 overflow (M6 616, M7 24, M4 215), against 955
(M6 361, M7 155, M4 318) on the previous build, which was made on an older
slice. M6 lost 4% of its resource to the pads over the slices and took 255
more overflow, all of it cleared by detailed routing.

The judging run ``signoff run signoff/spmv_engine.toml -j 4 --only
ir,grid,macros,routing --out build/so-ir-1`` passed grid, macros and
routing::

   PASS  grid         7 of 7 items passed, 354 s
   PASS  macros       7 of 7 items passed, 663 s
   PASS  routing      6 of 6 items passed, 987 s

Its drop is not a figure for the slices. The rebuild streamed the slice GDS
again, which changed its hash, so sign-off found no slice report whose inputs
hold that GDS and gave each slice no power. The solver then read 0.53% on VDD
and 0.51% on VSS, the top's own cells alone. The run was stopped after the
drop step. The drop of the new grid at 37.9 mW a slice is therefore the
estimate of the solver on the grid alone: 15.0 mV (2.14%) on VDD and 16.0 mV
(2.28%) on VSS, at u_slice6 and u_slice5. The parts of the path for the
worst strap are given in the specification, section "Power grid". The M5 run
fell from 14.1 to 4.4 mV on VSS, the stack from 11.5 to 6.2 mV on VDD, and the
mesh from about 7.8 to 5.7 mV.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Before
     - After
     - Limit
   * - static drop, VDD
     - 3.18% (sign-off)
     - 2.14% (estimate)
     - 2.0%
   * - static drop, VSS
     - 4.30% (sign-off)
     - 2.28% (estimate)
     - 2.0%
   * - global-route overflow, routing stage
     - 955
     - 948
     -
   * - router violations
     - 0
     - 0
     - 0

The drop still misses its share by 1.0 mV on VDD and 2.0 mV on VSS. The M5
run and the stack together are still 10 mV. The next revision should carry
the midpoint current to M8 on M6 and M7 from the midpoint itself, because
the M8 spacing rule keeps both nets 0.5 um from it. A sign-off figure needs
the slice's power, drop and LVS run again on the slice GDS as now streamed,
and then the top's ir group. Not run: drc, and the ir split check, which fails
for want of a top report (``make check-ir-split``: "missing
build/so-ir-1/report.json").

The release run (record "Release 1.0") judged this grid with the slices at
their own run's power::

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.2003 % (at most 2), 15.4 mV at u_slice4 (59.892, 57.427)
           fail drop/VSS: 2.3166 % (at most 2), 16.2 mV at u_slice4 (59.7, 57.428)

This is within 0.06 points of the estimate, and it is the third grid judged
against the 2.0% share: the abstract with the M5 straps alone (3.18%, 4.30%),
split stacks at 0.11 um (estimate 2.00%, 2.16%, refused by the router's
spacing rules) and this grid. With the slice's 0.40% the sum is 2.72%, within
the 3% limit, but the top's share stays open.

Result queues of column 0
=========================

The release run's worst setup path at the top, the same in func and mbist,
runs from a result pin of u_slice0 into queue 0 of the collector::

   PASS  slack        63 of 63 items passed
           setup/func/SS 0.017878 ns, u_slice0/res_data[77] to u_collect.g_queue[0].u_fifo.entry_q[1][77]

The worst 200 endpoints through the slices' result pins were read from the
release's routed database with sign-off's SS parasitics, in func and in mbist,
which agree:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25

   * - Start
     - Worst setup (ps)
     - Endpoints of the 200
   * - u_slice0
     - +17.9
     - 81
   * - u_slice4
     - +140.1
     - 24
   * - u_slice1
     - +159.5
     - 8
   * - u_slice2
     - +197.5
     - 19
   * - u_slice7
     - +206.8
     - 11
   * - u_slice3
     - +212.2
     - 57

Diagnosis
---------

The result pins of slice 0 lie at x = 69 to 102 um on the lower edge of the
strip, and those of slice 4 at the same x on the upper edge of the lower row.
The collector spans x = 260.9 to 530.9 um of the strip's upper band, and the
272 entry registers of every queue were spread over nearly all of it, those of
queue 0 from x = 274.7 to 491.0 um (mean 377.2 um). The worst path leaves
u_slice0 at 0.782 ns (clock pin at 0.313 ns and 0.469 ns to the pin in the
view), and its seven repeaters (BUFx2 to BUFx5, 69 to 115 ps each) run along
y = 243 um to an AO32 beside the register at x = 428 um. Its nets in the
routed DEF lie in the strip, mostly on M6 (21 to 47 um each) with M7 jogs, so
this path neither crosses the upper row nor passes over the grid's stacks on
the slices. The lower row's buses, which do cross the upper row, were no worse
than +140.1 ps.

Placing the entries above their own column, in the column regions of the
strip's lower band, was tried first. Placement read -118.9 ps (the release
read +92.6 ps there) and the clock tree stage -604.8 ps, all into
u_collect.arb_data_q. Synthesis builds the arbiter's ``head[grant]`` as a
chain of OA331 cells that adds one queue a stage, so with the queues in four
columns the chain crossed the strip several times. That build was stopped
after the clock tree.

Fix
---

The entries and write pointers of queues 0 and 4 take a region of their own at
the west end of the collector, the first 20% of its width (x = 260.9 to 314.9
um, 44% full after global placement). Their read pointers and fill counts stay
in the collector with the arbiter, because m_axis_tready reaches them within
the cycle through the pop logic (+88.7 ps at the release). The write
pointer is set by the slice's res_valid alone, so it stays next to the entries
that it enables. A second region for the queues of column 1 was tried as well.
It moved the rest of the collector 108 um east of the result stream's
handshake pins, and the clock tree stage read -47.6 ps at m_axis_tvalid, so it
was dropped.

The first routed build with this region (top-queues-1) read +61.7 ps of setup
at sign-off and failed the slew limit on one net::

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 4 pins over; worst _15477_/A1 0.3424 ns (at most 0.32), _15569_/A1 0.335 ns (at most 0.32)

The net is the output of an INVx1 on test_mode, which drove 80 um. Placement
estimates leave out nets held by case analysis, and detailed placement made
its estimate before it lifted the hold on scan_en and test_mode, so its
electrical repair saw no wire on these nets, and no later stage frees
test_mode. The stage now estimates again after lifting the hold, and repair
keeps 20% of the slew limit in hand, because this net's routed slew read some
15% above its estimate (297 ps).

Figures after
-------------

Run top-queues-2 was built from the release's synthesized
netlist and slice views with ``make route-top THREADS=4`` and judged by
``signoff run signoff/spmv_engine.toml --only timing -j 4``. The change was
then rebased (commits 76af9d2 and 549ebbb) onto a main line that had meanwhile given the ECO
stage a hold margin on the stream outputs and kept every synchronizer's first
stage off the ends of the scan chains, and this run has neither:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   figures: period_ns=1.111 setup_slack_ns=0.078502 hold_slack_ns=0.0115 timed_endpoints=35420 exceptions=21 excepted_endpoints=4379 max_delays_ns=12.111 multicycles=17
   SIGNOFF PARTIAL spmv_engine (not signed off): 8 passed

The same commit rebuilt from the floorplan with three threads gave the
same routed DEF (sha256 c035002cf4ffcd97).

The worst setup path is now u_dispatch.input_data_q[32] into
g_column[3].u_column.slice_job_count[0] at +78.5 ps, a load path that the
change does not touch. Read as before, the worst of the paths through slice
result pins is u_slice1/res_data[76] into queue 1 at +109.6 ps, and u_slice0's
is +209.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release (83b6487)
     - top-queues-2
     - Limit
   * - setup WNS, func / mbist / shift, SS, sign-off (ps)
     - +17.9 / +17.9 / +147.6
     - +78.5 / +78.5 / +147.9
     - 0
   * - worst setup through slice result pins, SS (ps)
     - +17.9 (u_slice0)
     - +109.6 (u_slice1)
     -
   * - hold WNS, FF, sign-off, every mode (ps)
     - +11.4
     - +11.5
     - 0
   * - setup / hold, func, flow after the ECO (ps)
     - -8.4 / +9.6
     - +56.2 / +11.4
     - 0
   * - global-route overflow, routing stage
     - 948
     - 5,199
     -
   * - router violations, routing and ECO
     - 0
     - 0
     - 0
   * - strip utilization, routed
     - 30.4%
     - 31.3%
     -
   * - static drop, VDD / VSS, flow estimate at TT
     - 1.70% / 1.49%
     - 1.76% / 1.72%
     - 2.0% (top's share)
   * - static drop, VDD / VSS, sign-off, slices at 37.91 mW
     - 2.20% / 2.32%
     - 2.20% / 2.32%
     - 2.0% (top's share)

The flow's estimate (``make ir-top``, the slices at 37.90 mW each) has its
worst point in the strip for both builds, now at x = 367 um in the collector.
It prices the top's cells at the constraints' default activity, 28.90 mW
against 25.50 mW at the release.

The global-route overflow grew more than fivefold, 4,234 of it horizontal in
the strip at x = 280 to 400 um, where the release read 699. The detailed
router cleared it in both stages, with no violation. The region at the west
end of the collector packs the entries of two queues where the result buses
of column 1 and the load buses of columns 2 and 3 already pass, and this is
the first place to look if a later change leaves violations there.

The grid is that of the release, and sign-off's drop at the top stays at the
strap midpoints of u_slice4, which this change does not touch
(``signoff run signoff/spmv_engine.toml --only ir -j 4``)::

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.2003 % (at most 2), 15.4 mV at u_slice4 (59.892, 57.427)
           fail drop/VSS: 2.3166 % (at most 2), 16.2 mV at u_slice4 (59.7, 57.428)

An earlier ir run gave the slices no power. The build folder had been seeded
with the release's files, whose slice GDS is older than the checkout's GDS
merge script, so make streamed the slice GDS again from the same DEF, and no
slice report held that GDS. That run read 0.527% on VDD and 0.512% on VSS for
the top's own cells alone, the same as the 0.53% and 0.51% of the release's
grid in that case (section "Static drop at the top"). The release's slice GDS
was put back for the run above.

Not run on this build: the drc and lvs groups of sign-off, the flat timing
check and the other checks of ``checks/checks.mk``.

Rebuilt on the release line
---------------------------

Run top-queues-3 rebuilt the rebased change (commit 0c3a65c) from synthesis,
with the slice's corrected views, the ECO stage's hold margin on the stream
outputs and the stitch that keeps synchronizer stages off the chain ends, and
was judged by ``signoff run signoff/spmv_engine.toml --only crossings,timing
-j 4``. Every group passed, but the worst setup path moved into the
collector's arbiter::

   setup/func/SS +19.5 ps, u_collect.g_queue[5].u_fifo.used_q[0] to u_collect.arb_data_q[0]
   setup/func/SS +69.5 ps, u_slice1 to u_collect.g_queue[1].u_fifo.entry_q[1][38]
   hold/func/FF  +11.7 ps

The same line without the region (release 1.1, routed DEF sha256
c58fceef5a475e64) reads +29.1 ps of setup at sign-off, from
u_dispatch.pend_xbuf_q[5] to s_axis_tready, and +32.2 ps through the result
pins of u_slice0. With the slices timed by the corrected views, the result
paths of column 0 are no longer the top's worst, and the region's entries of
queues 0 and 4 lengthen the arbiter's ``head[grant]`` chain, which now reads
their fill counts from the far end of the collector. The region and the
slew margin at placement were therefore taken back (commit following
0c3a65c) and release 1.1 was built without them. The test_mode slew that the
margin mended did not recur in release 1.1, whose electrical check passes
(worst slew within the 0.32 ns limit), but no stage frees test_mode for
electrical repair after placement, so a later placement can bring it back.
