Runs
====

Every run that decided something is listed here, failed ones too. Timing
is at the slow corner (ss, 1.60 V, 100 C) with placement parasitics, ideal
clocks, 5% derates and 0.38 ns of setup uncertainty. Hold is not repaired
before the clock tree, so the hold figures at placement are not judged.
Area is the synthesized standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS at 12.5 ns
     - TNS at 12.5 ns
     - WNS at 13.0208 ns
     - Hold (fast)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
   * - trial-1
     - synthesis, 12 iterations, stock ABC script
     - not placed
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - 61,013
     - 0.527
   * - trial-2
     - synthesis, 10 iterations, delay-oriented ABC script
     - not placed
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - 71,270
     - 0.601
   * - trial-3
     - detailed placement
     - -0.591 ns
     - -3.08 ns
     - -0.070 ns
     - -0.138 ns
     - not routed
     - not routed
     - 71,270
     - 0.601
   * - trial-4
     - detailed placement
     - -0.212 ns
     - -1.25 ns
     - +0.020 ns
     - -0.106 ns
     - not routed
     - not routed
     - 71,270
     - 0.601

The records below give the cause and the fix of each.

.. toctree::

   trial_synthesis
   trial_placement
   own_checks
