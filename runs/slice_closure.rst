=============
Slice closure
=============

The slice was rebuilt from the floorplan to GDS and views with four changes: an abstract whose
supply pins are the M5 straps alone, supply vias kept clear of the SRAM pin edges, an ECO stage on
the routed database, and hold repair with the kit's delay cells. The testbench and RTL are those of
commit 0ccd333. The rebuilt slice was then judged by one whole run of the sign-off command
(``signoff run signoff/spmv_slice.toml -j 4 --record``), listed as slice-route-3 in the table of
runs.

Abstract
========

The top's whole run (top-route-2) read 3.16% of static drop on VDD and 4.28% on VSS against its
2.0%, worst at the slices' supply pins. The abstract that the router writes lists the M1 and M2
rails of the slice as supply pins beside the M5 straps, each rail as an 18 nm stub at the east and
west edges:

.. list-table::
   :header-rows: 1

   * - Supply pin shapes
     - M1
     - M2
     - M5
   * - router's abstract, VDD
     - 189
     - 189
     - 23
   * - router's abstract, VSS
     - 189
     - 188
     - 23
   * - hand-off abstract, each net
     - 0
     - 0
     - 23

The top's analysis took one rail stub as the point where a whole slice joins the grid and drew the
slice's current there. A hard block is abstracted with its supply on the straps that the parent
reaches, so ``flow/slice/abstract.py`` now generates ``views/spmv_slice.lef`` from the router's
abstract with the supply pins on M5 only. The M1 to M5 obstructions over the whole block stay as
they were, and the script fails if a supply pin keeps no M5 shape or if a dropped layer has no
obstruction. Signal pins are unchanged. The flow, the top's sign-off and the hand-off read this
one file. The top's drop with it has yet to be measured by the top's own run. With a copy that
kept only the straps, the top flow's analysis had read 1.75%.

M4 spacing at the x-buffer pin edge
===================================

The top's whole run found 24 markers of ``M4.S.2 : Min. horizontal spacing between M4 : 40nm`` at
the pin edge of u_xbuf0 in the slice copies, for example at (483.04, 175.19) and (483.04,
177.50). Neither the slice's own runs nor the router reported anything there.

The shapes 38 nm from the pins are no signal wires. They are the M4 pads of supply vias that the
grid placed at x = 76.069 um in both x buffers. The M5 strap at 76.032 to 76.152 um runs over the
last 0.12 um of the mirrored macros, where their M4 supply bars end at 76.106 um and the signal
pins stand at 76.130 to 76.154 um. The grid fitted one default VIA45 into the 74 nm overlap of
strap and bar, and its pad (76.046 to 76.092 um) ended 38 nm short of every signal pin that shares
a track with the bar, 9 pins in each x buffer. Three views of the same place differ:

* The macro LEF covers M1 to M4 of the whole macro with one obstruction. The router takes the pad
  and the pins as parts of that wide shape, and its end-to-end rule (``ENDTOEND 0.04`` in the
  technology LEF's end-of-line spacing) applies only between two line ends, so nothing is reported.
* The deck measures ``m4.space(40.nm, projection)`` on vertical edges, that is end to end on one
  track, and applies it to every M4 shape.
* The GDS merge leaves the fakeram cells empty (``black box fakeram_256x64``), and the sign-off draws
  the black boxes from their LEF pins. In the slice's own run the supply bars are drawn too, so the
  pad vanishes into its bar. The judged run sampled the x-buffer pin edge in three windows, which
  show only the bar ends 24 nm from the pins, drawn so in the macro's LEF and not counted. The top's
  markers lie between the pad's end and the pins (x = 76.09 and 76.12 um in slice coordinates), so
  its view of the nested macros holds the signal pins without the bars. The fault can therefore
  show only at the top.

The other pin edges have no such via. At val0 the strap overlaps the bar by 40 nm, which holds no
via (PDN-0110), and at val1 and desc the straps cross the bars well inside the macro.

The power grid script now removes every supply via that comes within 64 nm (the 24 nm pin and the
40 nm rule) of a macro's pin edge, and check_power_grid still finds both nets in one piece. It
removed 110 vias, all at x = 76.069 um, and every bar of the x buffers stays joined through the
straps that cross it whole. No fault can be left in the slice by construction: the router puts no
metal inside a macro, every signal pin is connected, so the first shape outside it on its track is
its own wire, and the grid places no via within 64 nm of a pin edge.

The routed DEF was also queried in full. Every M4 pin shape of signal width on all five macros
(951 pins) was paired with every M4 shape of the block (signal wires, vias and the supply grid)
that overlaps its track within 80 nm on either side, inside and outside the macro:

.. list-table::
   :header-rows: 1

   * - Build
     - Shapes within 80 nm of a pin
     - Touching their own pin
     - Closer than 40 nm, not touching
   * - before (slice-route-2)
     - 969
     - 951
     - 18 (9 in each x buffer, 38 nm)
   * - slice-route-3
     - 951
     - 951
     - 0

ECO stage
=========

Routing (``flow/slice/route.tcl``) now ends after detailed routing with ``9_route.odb``. The ECO
stage (``flow/slice/eco.tcl``) reads it, extracts, and reads the SPEF for each corner. It repairs
slew, capacitance and fanout, setup and hold only where one of them is left, because hold repair
pads ends that already meet its margin and would grow a clean layout on every pass. It then
legalizes the new and resized cells around the others, which stay locked, removes the wires of
every net whose pins or cells changed, routes them again between ``global_route
-start_incremental`` and ``-end_incremental`` and by ``detailed_route``, checks antennas, fills and
writes ``final.odb``, ``final.def``, ``final.v`` and ``final.spef``. It fails on any router
violation or antenna violation left. Its summary goes to ``reports/eco.rpt``.

Two faults showed on the way. Area recovery by downsizing, tried to win back utilization, gave 8
um2 and cost the functional setup slack (+22.3 to -0.9 ps once rerouted), so it was left out. Where
a repair tries a net and takes the change back, it still removes the net's detailed wires, and the
final extraction then found 112 opens (RCX-0577). Every net without wires now counts as touched.

On an earlier build whose routed hold met the margin, the stage changed nothing and passed the
database on. On the judged build it repaired hold::

   routed func  setup     3.94 ps  tns     0.00 ps  hold     7.29 ps  slew 0  cap 0  fanout 0  antennas 0
   changed cells 264, rerouted nets 528
   router violations 0
   final func   setup     3.93 ps  tns     0.00 ps  hold    15.24 ps  slew 0  cap 0  fanout 0  antennas 0

The kit's LEF holds no antenna rules, so the antenna step and the sign-off's antenna check have
nothing to judge.

Hold cells and utilization
==========================

Rebuilt with the first three changes, the routed slice was 54.04% full (4,827 of 8,931 um2) against
the 54% limit, 31 um2 more than before because the repair after global routing fell differently.
Hold repair had only buffers to use, since the thin-cell bar also keeps the HB delay cells out.
Hold repair alone may now use the HB cells (RVT and LVT), and the buffers and delay cells of the
slice take 24 um2 less.

.. list-table::
   :header-rows: 1

   * - Build
     - Cell area (um2)
     - Utilization
     - Buffers and delay cells
     - Their area (um2)
     - Setup SS, flow (ps)
     - Hold FF, flow (ps)
   * - before (slice-route-2)
     - 4,796
     - 53.8%
     - 3,968, no HB
     - 381
     - +31.0
     - +10.8
   * - abstract, vias and ECO
     - 4,827
     - 54.04%
     - 4,457, no HB
     - 414
     - +22.3
     - +10.8
   * - with HB cells (judged)
     - 4,810
     - 53.9%
     - 4,755, 2,481 of them HB
     - 390
     - +3.9
     - +15.2

The flow's functional setup fell to +3.9 ps on the judged build, while sign-off read +28.8 ps
(``--only slack,electrical``, all three modes) before the whole run. The SRAM read paths keep
186.6 ps against 60 ps (estimate).

Gate-level BIST
===============

The whole run of the earlier build failed one gate-level item::

   FAIL  gatesim      22 of 24 items passed
           fail final/test=bist,sram_fault=u_slice5.u_val1: ... BIST_STATUS reads 0x00000002,
           expected done with any-failed 1

The sign-off flattens the slice netlist for the simulator, and the macro instance becomes
``\u_u_val1.g_sram.u_sram.u_macro``, so the path seen by the memory model is
``spmv_tb.dut.u_slice5.u_u_val1.g_sram.u_sram.u_macro``, which does not contain the text
``u_slice5.u_val1``. The memory model (``tb/models/sram_trace_pkg.sv``) now drops escapes and
matches each dot-separated part of the text in order, as a substring. A small Verilator case with
these instance names injected the fault into u_slice5's u_val1 alone (not u_val0, not u_slice4).
The bench itself is unchanged.

Whole run
=========

The whole run took 60 minutes on four cores and passed::

   SIGNOFF PASS spmv_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=28210 die_area_um2=14254 core_area_um2=14221 cell_area_um2=4755.5
            wire_length_um=2.4446e+05 power_mw=37.902 period_ns=1.111 setup_slack_ns=0.028828
            hold_slack_ns=0.01475 timed_endpoints=33365 exceptions=8 excepted_endpoints=0

It wrote its figures to ``runs/signoff.csv`` (``--record``). The run was made before the branch
was rebased onto later work that changed the testbench and the hand-off scripts, but not the
slice's flow or RTL.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - slice-route-2
     - slice-route-3
   * - setup slack, SS (ps)
     - +42.0
     - +28.8
   * - hold slack, FF (ps)
     - +10.5
     - +14.8
   * - cell area (um2)
     - 4,742
     - 4,755
   * - static drop, worst rail
     - 0.39%
     - 0.40%
   * - gatesim
     - 22 of 24
     - 24 of 24
   * - drc markers beyond stock rules
     - 0
     - 0
   * - die area (um2, goal at most 14,260)
     - 14,254
     - 14,254

In the faulty-macro BIST run the bench reports ``bist: fault in slice 5 val1, flag 27 expected`` and
passes, on the synthesized and on the final netlist, from all four starts.

Not checked
===========

The top's IR drop with the new abstract and its M4.S.2 markers need the top's own run. drc samples
windows of the slice, so the absence of the fault rests on the query above. The fakeram macros are
black boxes in drc and lvs, and timing through them rests on their typical-only view (estimates).
The lock check was not applicable in this work tree, which has no shared lock folder beside it.
