First build of release 1.3
==========================

Run release-6 built both revisions from a clean checkout of commit
``8347f88`` (the gated SRAM clocks) with an empty build folder. It was meant
as release 1.3's build. Its tree stage was judged before routing, and the
fixes that this needed went into the same checkout (record "Gated SRAM
clocks"). ``make -j3 signoff eco-report SIGNOFF_ARGS=--record`` (8 threads,
4 in the ECO sessions) then built the base revision, the ECO rounds and the
hand-off views of both. It was stopped when ``scripts/signoff.sh`` had
begun, and the script was run once for each revision side by side
(``REVISIONS=base`` and ``REVISIONS=eco``, 7 threads each), with the same
checks, to save the hour that it takes to run them one after the other. The
two goal reports, which need both revisions, were run by hand after them
with the commands that the script gives. The run misses a goal of release
1.1, so release 1.3 was not declared on it.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis to the base revision's GDS, the tree stage judged on the way
     - 2 h 8 min
   * - ECO rounds, hand-off views of both revisions
     - 56 min
   * - Sign-off and own checks, both revisions side by side
     - 59 min (about 47 min of it in the sign-offs)

.. figure:: images/release6_eco_routed.png

   The routed ECO revision of run release-6 (``flow/image.py``, fill left
   out). Each SRAM clock pin's gate stands beside the pin, in place of the
   pin buffer.

Results
-------

The base revision passed all 29 checks of its sign-off and its 9 own checks
(macro power, pin order, hand-off SDC, port bindings, SRAM pins, four-state
reset, scan flush, feed points and floorplan), ``signoff.sh: 10 passed, 0
failed``. The ECO revision passed 30 of its 31 checks, the frozen check
among them, and its 8 own checks (the same but feed points and floorplan,
with the change count), ``signoff.sh: 8 passed, 1 failed``. Its script was started
without ``--record``, so its record check compared the run with release
1.2's ``runs/signoff.csv``:

.. code-block:: text

   excepted_endpoints  780, recorded as 772 (within 0.02)
   power_mw            92.594, recorded as 113.94 (within 2.28)
   SIGNOFF FAIL petrolia_dfs_eco (not signed off): 30 passed; failed: record

The base revision's script ran with ``--record`` and wrote that file in
the run's checkout only. ``eco_changes.py`` passed in the make (42 of
86,594 standard cells changed, 0.05%).

.. list-table::
   :header-rows: 1

   * - Figure (extracted, ss unless said)
     - Release 1.2 (release-5, ``1c432c8``)
     - release-6 (``8347f88``)
   * - Setup at 13.0208 ns, base
     - +0.407 ns
     - +0.475 ns
   * - Setup at 12.5 ns before the ECO rounds
     - -0.114 ns, 1 endpoint
     - -0.046 ns, 3 endpoints
   * - Setup at 12.5 ns, ECO revision
     - +0.062 ns
     - +0.285 ns
   * - Hold, ss / tt / ff
     - +0.288 / +0.087 / +0.051 ns
     - +0.306 / +0.101 / +0.042 ns
   * - ``clk_dfs`` register arrivals
     - 2.828 to 3.777 ns (0.950), mean 3.381 ns
     - 2.894 to 3.737 ns (0.842), mean 3.335 ns
   * - SRAM clock pins against the register mean
     - -0.442 to -0.134 ns
     - -0.423 to -0.243 ns
   * - Worst switching SRAM input slew, data and clock pins
     - 0.096 ns and 0.071 ns
     - 0.094 ns and 0.116 ns
   * - Worst setup into an SRAM input at 13.0208 ns, ss / tt / ff
     - +0.407 / +6.314 / +8.653 ns
     - +0.601 / +6.289 / +8.673 ns
   * - Worst hold into an SRAM input, ss / tt / ff
     - +0.902 / +0.428 / +0.264 ns
     - +0.838 / +0.460 / +0.305 ns
   * - Worst setup from an SRAM output, ss
     - +3.337 ns
     - +3.342 ns
   * - Port-register skew, ``clk_dfs`` and ``clk_reg``
     - 0.279 and 0.315 ns
     - 0.373 and 0.293 ns
   * - Clock-pin slew at tt
     - 130.1 ps
     - 129.3 ps
   * - ``clkbuf`` and hold delay cells
     - 792 and 281
     - 837 and 302
   * - Logic cells, placed cells
     - 70,035 and 86,377
     - 70,084 and 86,594
   * - Static IR drop
     - 0.210%
     - 0.139%

The setup and hold into the SRAMs leave the clock pins out, so the gate
enables are not among them. The sign-off times them with the rest of the
block. The base revision's worst setup path is in lane 1's slope mean
(+0.475 ns). The ECO revision's ends at the enable of the port 0 gate of
``u_writer.g_memory[2]``, from the grouper's held write pointer
(+0.285 ns at 12.5 ns), as design review row G7 expected.

Power
-----

The power report of each revision against release 1.2's, by
``scripts/power_goals.py``:

.. code-block:: text

   revision  power at tt (mW)                                 value       1.2  goal
   base      record and burst macros, Liberty                 0.123    18.691  met
   base      u_lane0 fit window, Liberty                      2.358     2.960  met
   base      u_lane1 fit window, Liberty                      2.358     2.963  met
   base      SRAM wrappers' clock gates (21)                  0.075
   base      clock network                                   13.500    13.702
   base      total, at least 12 mW lower                     90.365   110.853  met
   eco       record and burst macros, Liberty                 0.125    19.465  met
   eco       u_lane0 fit window, Liberty                      2.452     3.083  met
   eco       u_lane1 fit window, Liberty                      2.452     3.086  met
   eco       SRAM wrappers' clock gates (21)                  0.078
   eco       clock network                                   14.046    14.255
   eco       total, at least 12 mW lower                     92.594   113.939  met
   power goals: 0 of 8 missed

Each record macro now draws 0.031 mW and each burst macro 0.016 mW, against
4.260 and 2.956 mW in release 1.2. The fit windows fall from 2.96 to
2.36 mW, because their read port reads only for the samples that reach the
fit. The block draws 20.5 mW less in the base revision and 21.3 mW less in
the ECO revision. The clock network draws 0.2 mW less, though it has 45
more ``clkbuf`` cells, since the read registers are clocked only when a read
returns.

Clock goals
-----------

.. code-block:: text

   revision  figure                                                    value      1.0.1  goal
   base      clk_dfs arrival mean at ss (ns)                           3.335      4.269  met
   base      clkbuf cells                                                837       3206  MISSED
   base      hold delay cells (dlygate)                                  302       1939  met
   base      clock network power at tt (mW)                           13.500     17.073  met
   base      total power at tt (mW)                                   90.365    114.665  met
   eco       clkbuf cells                                                837       3204  MISSED
   eco       setup slack at 12.5 ns, func (ns)                         0.285      0.030  met
   eco       setup slack at 12.5 ns, shift (ns)                       21.832      0.097  met
   base      clk_dfs arrival spread at ss (ns)                         0.842      2.779  met
   base      SRAM clock pin furthest from -0.300 ns, slow (ns)        -0.423             met
   base      SRAM clock pin furthest from -0.168 ns, typical (ns)     -0.248             met
   base      SRAM clock pin furthest from -0.110 ns, fast (ns)        -0.166             met
   clock goals: 2 of 16 missed

(Excerpt; the ECO rows that repeat the base are left out.) The SRAM balance
now leaves every pin within the plan's tolerance at every corner, and the
ECO setup goal of release 1.1 is met for the first time. The ``clkbuf``
count is the one miss: the record "Gated SRAM clocks" gives its cause and
the next attempt.

ECO rounds
----------

The frozen base revision fails at 12.5 ns by -0.046 ns at three endpoints.
Round 1 changed nothing, and round 2 resized 42 cells and ends at
+0.285 ns, with hold +0.042 ns at ff:

.. code-block:: text

   mode   corner   setup WNS setup TNS  fails  hold WNS  hold TNS  fails
   func   slow         0.285     0.000      0     0.306     0.000      0
   func   typical      4.225     0.000      0     0.101     0.000      0
   func   fast         4.656     0.000      0     0.042     0.000      0
   shift  slow        21.832     0.000      0     0.306     0.000      0

As in release 1.2, the ECO's ``drop_changed_wiring`` reports wiring dropped
from 0 nets in each round.

Misses and what was not checked
-------------------------------

- ``clkbuf`` cells: 837 in both revisions against release 1.1's goal of
  801, the first attempt at this goal with the gated SRAM clocks.
- The ECO revision's verdict is SIGNOFF FAIL, on its record check alone,
  because its sign-off script ran without ``--record``.
- The ``clock-goals`` and ``power-goals`` reports were run by hand with the
  script's commands, after both revisions' scripts.
- ``signoff run --release`` was not run, since release 1.3 is not declared.
- The build was not repeated, and the ECO rounds were not built twice.
- The integration notes still describe release 1.2.
