Trial clock tree and global route
=================================

These runs took the placed database of trial-4 through a first clock tree
(trial-5) and a global route (trial-6) with ``flow/cts.tcl`` and
``flow/groute.tcl``. Neither is closed, and detailed routing was not
started, because timing is not nearly met.

Before the tree, ``flow/cts.tcl`` replaces the serial chains that
``repair_design`` built on high-fanout nets with buffer trees. ``repair_design``
buffers a long net for load slew along its Steiner trunk, so its buffers end
up in series. Every chain at least six deep on a net with more than 20 loads
was rebuilt as a tree (154 nets, 2,167 buffers removed and 3,365 inserted).
Judged at placement with one extra round of ``repair_timing``:

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS at 12.5 ns
     - TNS
     - Lag to frequency path
   * - trial-4 as placed
     - -0.212 ns
     - -1.25 ns
     - -0.21 ns
   * - extra repair only
     - -0.19 ns
     - -1.71 ns
     - -0.13 ns
   * - buffer trees and repair
     - -0.12 ns
     - -0.36 ns
     - +0.29 ns

The tree takes the 14 SRAM clock pins off ``clk_dfs``, builds the register
trees, then joins each SRAM pin to the nearest register leaf net, since the
tree builder otherwise clocks the macros early. The SDC is read again with
``::clock_tree_built`` set, and setup and hold are repaired. Global route
uses layer adjustments of 0.45, 0.35 and 0.1 on met1 to met3, set in that
stage only.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-5 (tree)
     - trial-6 (global route)
   * - ``clk_dfs`` mean latency, slow / fast
     - 4.19 / 1.68 ns
     - 4.13 / 1.65 ns
   * - ``clk_dfs`` port registers against the mean, slow
     - -0.38 / +0.69 ns
     - -0.42 / +0.65 ns
   * - SRAM clock pins against the mean, slow
     - -0.27 / +0.71 ns
     - -0.27 / +0.70 ns
   * - Setup WNS / TNS at slow, 12.5 ns
     - -0.46 / -2.51 ns
     - -0.34 / -4.64 ns
   * - Setup WNS / TNS at slow, 13.0208 ns
     - -0.43 / -0.68 ns
     - -0.24 / -0.28 ns
   * - Hold WNS, fast / slow
     - -1.29 / -3.37 ns
     - -1.27 / -3.32 ns
   * - Overflow
     - not routed
     - 0
   * - Antenna violations after repair
     - not routed
     - 3 nets
   * - Run time on 8 threads
     - about 4 min
     - about 9 min

The hold misses are on paths from ports timed against ``clk_reg`` into
``clk_dfs`` registers: ``rst_dfs_n`` into its release synchronizer (a
removal check), ``rst_reg_n`` into its synchronizer in ``clk_dfs``, and
``scan_in`` into the first flop of each ``clk_dfs`` chain. With a
``clk_dfs`` insertion delay of 4.1 ns at the slow corner, no path length
meets both the 3.5 ns setup window under the crossing bound and the hold
check, so ``repair_timing -hold`` inserts nothing there. Either the tree's
insertion delay must come down (the builder treats the 113 clock gates as
macro sinks and pads the register tree to match them), or these inputs must
be constrained as asynchronous crossings. Port-register skew at the slow
corner is also outside the 500 ps rule (+0.69 ns), because gated and free
branches are balanced only coarsely. After antenna repair the diodes' load
raises slew to 1.32 ns against the 1.0 ns limit (1.71 ns on one SRAM
``csb0`` pin), and a ``repair_design`` step after it stopped on EST-0104.
These are the next work.
