Trial synthesis
===============

The first synthesis of the full RTL (trial-1) used Yosys's stock ABC script
at 12 CORDIC iterations. It gave 61,013 cells in 0.527 mm2, which is the
planned 0.55 mm2 of standard cells but far more cells than the estimate of
37,000. The two framers alone hold about 25,000 cells, since each carries a
12-stage reciprocal and two 32 x 25-bit mean multipliers. The stock script
also made ripple chains of the 32-bit accumulators and missed 12.5 ns by
about 1.5 ns after repair.

The flow then moved to a delay-oriented ABC script with Kogge-Stone adders
and Booth multipliers (trial-2). The mean multiplier went from 7.58 to
5.84 ns and its add-and-saturate stage from 11.26 to 7.73 ns, for 16% more
cells.

``CORDIC_ITERATIONS`` can't bring the block near 37,000 cells, since each
pair of iterations costs only 1,500 to 1,800 cells over both lanes. Ten
is the accepted value nearest the estimate, so the RTL was set to 10 and the pulse
latency became 20 cycles.

.. list-table::
   :header-rows: 1

   * - Iterations
     - Cells
     - Area (mm2)
     - Source
   * - 10
     - 71,270
     - 0.601
     - trial-2, the design as built
   * - 12
     - 74,232
     - 0.621
     - synthesis of the same RTL with ``CORDIC_ITERATIONS=12``
   * - 14
     - 77,743
     - 0.646
     - synthesis of the same RTL with ``CORDIC_ITERATIONS=14``

Cells by unit in trial-2 (from ``synth_units.txt``):

.. code-block:: text

   u_lane1.u_framer      14169   114257 um2
   u_lane0.u_framer      14169   114257 um2
   u_lane1.u_cordic       6909    50613 um2
   u_lane0.u_cordic       6909    50613 um2
   ...
   total                 71270   600988 um2
