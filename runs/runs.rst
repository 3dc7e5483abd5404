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
