Memory of the heavy sessions
============================

In release 2.0 the kernel ended several sessions for want of memory while
``make signoff``, the release bars, the own checks and the DRC draws shared
the machine (15 cores, 48 GiB, no swap): the 1.0 GHz top's release run and
seven OpenSTA sessions of the flat and view checks (``runs/release.rst``,
section Release 2.0). Each kind of heavy session was therefore measured on
release 2.0's databases (commit 88e2c33, routed DEFs e80da48751aac2a8 of the
slice and 6b293a18c1f24b4f of the top), and make now starts these sessions
only while their shares of memory fit a budget.

Measurement
-----------

``flow/common/memory_peak.py`` runs a command and sums the resident memory
(RSS) of every process in its tree once a second, so a figure below is the
highest such sum over the session. RSS counts a page shared by several
processes once for each of them and leaves out the page cache, so the
figures err on the high side for memory that the kernel cannot reclaim.

Each session ran in a clone at commit 26b8a78, whose flow and sign-off
configurations of the four released levels are those of 88e2c33, on a copy
of release 2.0's flow folder, with the slice's report of release 2.0 for the
top's run and sign-off's parasitics of release 2.0 for the checks. At most 7 cores were in use at any
time, and other work shared the machine throughout. The top's whole run at
``-j 5`` was ended by the kernel twice, in a global shortage caused by
others' runs, after 21 and 5 minutes; the third attempt finished. The figure
given for it is the highest of the three, reached by the first attempt
before it was ended.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 12 28

   * - Session
     - Cores
     - Peak (GiB)
     - Time (min)
     - Largest processes at the peak
   * - top whole run (``signoff run signoff/spmv_engine.toml``)
     - ``-j 5``
     - 16.22 (15.59 in the run that finished)
     - 57.2
     - sign-off process 7.3, a routing tile 4.9, drop 2.8
   * - slice whole run (``spmv_slice``)
     - ``-j 5``
     - 12.36
     - 27.1
     - a routing tile 5.4, sign-off process 2.9, two simulator builds 3.0
   * - top DRC draw (``--only drc --seed 1``)
     - ``-j 2``
     - 3.62, flat from the second minute
     - stopped at 12.4
     - sign-off process 2.8, two DRC windows 0.4 each
   * - top DRC draw
     - ``-j 5``
     - 4.88, flat from the fifth minute
     - stopped at 12.3
     - sign-off process 2.8, five DRC windows 0.4 each
   * - slice DRC draw
     - ``-j 2``
     - 1.78
     - 9.6
     - sign-off process 0.9, two DRC windows 0.4 each
   * - slice DRC draw
     - ``-j 5``
     - 3.04
     - 4.2
     - sign-off process 0.9, five DRC windows
   * - flat check, one OpenSTA session (``checks/flat_timing.tcl``)
     - 1
     - 5.29
     - 2 to 4
     - OpenSTA alone
   * - flat check, one layout tool session
     - 1
     - 1.64
     - under 1
     - the layout tool alone
   * - flat check, ``make check-flat-timing THREADS=2`` at one grade
     - 2
     - 10.07 at 0.9 GHz, 9.73 at 1.0 GHz
     - 14.6, 15.0
     - two OpenSTA sessions
   * - view check, flat side (``checks/slice_ports.tcl``)
     - 1
     - 5.23
     - 2 to 4
     - OpenSTA alone
   * - view check, view side
     - 1
     - 0.72
     - under 1
     - OpenSTA alone
   * - constraints of one mode and corner (hand-off's generator), top
     - 1
     - 1.16
     - 0.7
     - OpenROAD alone
   * - hand-off timing session, top
     - 1
     - 0.56
     - under 1
     - OpenSTA alone
   * - scan shift check
     - 1
     - 1.98
     - 1.8
     - the simulator
   * - SRAM path check
     - 1
     - 0.36
     - under 1
     - the layout tool
   * - ``make route-top`` from synthesis of both levels to the top's GDS
     - ``THREADS=2``
     - 2.04
     - 5.1
     - the top's routing stage

The layout stages rebuilt exactly release 2.0's routed DEFs of both levels.

The flat and view checks' sessions are single-threaded, and their figure is
per session, so a check at ``THREADS=N`` holds N times as much. A whole run
holds its own sign-off process, which grew to 9.8 GiB at the top and 3.8 GiB
at the slice, and up to one tool session a core, the largest being the
routing tiles at 5.1 to 5.7 GiB. At the peaks above the tool sessions held
1.8 GiB a core at the top and 1.9 GiB at the slice, so a run's memory grows
with ``-j``. A DRC draw holds its sign-off process and one window of 0.4 GiB
a core.

Schedule
--------

``flow/common/memory.mk`` holds a share for each kind of session, a base and
a figure per core for the whole runs and DRC draws, with the measured peak
beside it. The per-core figures extrapolate the ``-j 5`` peaks and were not
measured at other core counts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Session
     - Share (GiB)
     - At ``-j 5``
   * - top whole run or release bars
     - 10 + 2 a core
     - 20
   * - slice whole run or release bars
     - 4 + 2 a core
     - 14
   * - top DRC draw
     - 3 + 0.5 a core
     - 5.5
   * - slice DRC draw
     - 1.5 + 0.5 a core
     - 4
   * - OpenSTA on the flat netlist (flat check, view check's flat side)
     - 6
     -
   * - layout tool on the flat netlist (flat check)
     - 2
     -
   * - OpenSTA with the slice's views (view check)
     - 1
     -
   * - constraints of one mode and corner
     - 1.5
     -

Every configuration in ``TOP_CONFIGS`` takes the top's share, so the ECO
configurations need no figures of their own.

The recipes of ``signoff-CONFIG``, ``release-CONFIG``, ``drc-seed-CONFIG-N``,
the flat and view checks' sessions and the constraint generator start their
command through ``flow/common/memory_slot.py``. It enters the session's share
in ``build/memory/slots`` under a lock, waits until the shares already held
and the new one fit ``MEMORY_BUDGET`` (44 GiB), runs the command and removes
the share when the command ends. Sessions are served in the order in which
they asked, so that a whole run is not passed over by a stream of flat
sessions. A share whose process has died, also at the kernel's hand, is
dropped by the next session that looks, and the workers of a session whose
leader was killed are stopped with it. A request larger than the budget
fails at once with status 2, which ``make test-own-checks`` shows. A session
started inside another one's share runs on that share. The 4 GiB outside the
budget are left to the layout stages, synthesis and the scan shift
simulation, which stayed under 2.1 GiB each.

The schedule works within one make and across several makes started in the
same clone, for example ``make -j2 signoff`` and a later ``make -j2
release``. Makes in different clones share the budget only when they are
given the same ``MEMORY_STATE``. Other work on the machine that takes no
share is not seen.

With the default ``SIGNOFF_CORES=10`` a top's share is 30 GiB, so two whole
runs never go side by side. ``make -j2 signoff SIGNOFF_CORES=5`` runs two
top runs together (40 GiB), and the flat sessions of the own checks then
take the remaining shares. A waiting session prints ``memory: NAME waits for
N GiB``, and again when it starts.

The flat check at 1.0 GHz ran through the shares with ``THREADS=2`` (its
row above), and passed all 18 lines. A view check at 1.0 GHz with
``THREADS=2`` and ``MEMORY_BUDGET=8`` showed the wait in make: its flat
sessions ran one at a time, each view session beside one of them, and the
check peaked at 5.27 GiB in 15.3 minutes, where two flat sessions together
hold 10 GiB. It passed as in release 2.0. Four release targets started with
``make -j4`` and a stand-in for the sign-off command ran two at a time at
``RELEASE_CORES=5``, and ``RELEASE_CORES=20`` (a top's share of 50 GiB)
failed at once.

``make drc-seeds-CONFIG`` makes the four further DRC draws of release 2.0
(``--seed 1`` to ``4``, each with its own folder under ``build/drc-seed``, at
``DRC_CORES`` of 5) and counts the windows that they and the whole run have
checked. ``make -j2 drc-seeds-spmv_slice DRC_CORES=3`` ran its draws two at
a time in 13.9 minutes, at most 4.52 GiB in all, and counted 88 of the
slice's 156 windows with no marker, as in release 2.0.

Not run
-------

- ``make signoff``, ``make handoff`` and ``make release`` were not run from a
  fresh clone with the schedule, so it is not yet shown that they finish
  without a rerun.
- The release bars were not measured apart. They run the whole checks and
  the record, and take the whole run's share.
- The whole runs were measured at ``-j 5`` alone, and the top's DRC draw at
  ``-j 2`` until it was stopped once flat and at ``-j 5`` as given above.
- The ECO configurations were not measured.
