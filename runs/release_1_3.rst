Release 1.3 build
=================

Run release-7 built both revisions of release 1.3 with an empty build
folder, by ``make -j3 signoff eco-report SIGNOFF_ARGS=--record`` (8 threads,
4 in the ECO sessions), with ``signoff/pending`` empty. The checkout was a
clean clone of commit ``7e6d1f5``, which adds the merge of small clock
leaves to release-6's candidate. While the base revision was in detailed
routing, the checkout was fast-forwarded to ``e35c9e8``, which changes only
``scripts/signoff.sh`` (both revisions judged side by side) and the
specification's text. No flow file differs between the two commits, so
every stage ran on the inputs of ``e35c9e8``, and the sign-off script of
that commit judged the result. Release 1.3 is commit ``e35c9e8``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis to the base revision's GDS
     - 2 h 3 min
   * - ECO rounds, hand-off views of both revisions
     - 32 min
   * - Sign-off and own checks, both revisions side by side (7 threads each)
     - 35 min, about 27 min of it in the sign-offs
   * - Whole make
     - 3 h 10 min

.. figure:: images/release7_eco_routed.png

   The routed ECO revision of run release-7 (``flow/image.py``, fill left
   out).

Results
-------

Both revisions ended SIGNOFF PASS, the base revision with 29 checks and
the ECO revision with 30, the frozen check among them. Every own check
passed, and the script's last lines were:

.. code-block:: text

   SIGNOFF PASS petrolia_dfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS petrolia_dfs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   eco_changes: PASS, 32 of 86677 standard cells changed (0.04%, limit 4%)
   power goals: 0 of 8 missed
   clock goals: 0 of 16 missed
   signoff.sh: 21 passed, 0 failed

The record check is not applicable in a run with ``--record``, which
wrote both revisions' figures to ``runs/signoff.csv``. ``signoff run
--release`` then ran on both configurations in the same checkout, side by
side with 7 threads each (about 32 minutes), and compared the run with
that record:

.. code-block:: text

   SIGNOFF PASS petrolia_dfs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS petrolia_dfs_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (extracted, ss unless said)
     - Release 1.2 (release-5, ``1c432c8``)
     - Release 1.3 (release-7, ``e35c9e8``)
   * - Setup at 13.0208 ns, base
     - +0.407 ns
     - +0.507 ns
   * - Setup at 12.5 ns before the ECO rounds
     - -0.114 ns, 1 endpoint
     - -0.014 ns, 3 endpoints
   * - Setup at 12.5 ns, ECO revision
     - +0.062 ns
     - +0.277 ns
   * - Hold, ss / tt / ff
     - +0.288 / +0.087 / +0.051 ns
     - +0.320 / +0.110 / +0.040 ns
   * - ``clk_dfs`` register arrivals
     - 2.828 to 3.777 ns (0.950), mean 3.381 ns
     - 2.906 to 3.689 ns (0.783), mean 3.335 ns
   * - SRAM clock pins against the register mean
     - -0.442 to -0.134 ns
     - -0.352 to -0.227 ns
   * - Worst switching SRAM input slew, data and clock pins
     - 0.096 ns and 0.071 ns
     - 0.092 ns and 0.115 ns
   * - Worst setup into an SRAM input at 13.0208 ns, ss / tt / ff
     - +0.407 / +6.314 / +8.653 ns
     - +0.510 / +6.346 / +8.706 ns
   * - Worst hold into an SRAM input, ss / tt / ff
     - +0.902 / +0.428 / +0.264 ns
     - +0.917 / +0.503 / +0.324 ns
   * - Worst setup from an SRAM output, ss
     - +3.337 ns
     - +3.343 ns
   * - Port-register skew, ``clk_dfs`` and ``clk_reg``
     - 0.279 and 0.315 ns
     - 0.381 and 0.421 ns
   * - Clock-pin slew at tt
     - 130.1 ps
     - 140.1 ps
   * - ``clkbuf`` and hold delay cells
     - 792 and 281
     - 762 and 292
   * - Logic cells, placed cells
     - 70,035 and 86,377
     - 70,084 and 86,677
   * - Static IR drop
     - 0.210%
     - 0.139%

The base revision's worst setup path runs from lane 1's slope mean to
``result_slope`` (+0.507 ns). After the ECO rounds the worst path at
12.5 ns is the same one (+0.277 ns). The fast-corner hold slack is 11 ps
lower than release 1.2's and still positive with the 50 ps uncertainty.
The clock-pin slew rose by 10 ps, because the merged leaves span further
(record "Gated SRAM clocks").

Power
-----

The power report of each revision against release 1.2's, by
``scripts/power_goals.py`` (excerpt, the per-macro rows left out):

.. code-block:: text

   revision  power at tt (mW)                                 value       1.2  goal
   base      record and burst macros, Liberty                 0.123    18.691  met
   base      u_lane0 fit window, Liberty                      2.359     2.960  met
   base      u_lane1 fit window, Liberty                      2.358     2.963  met
   base      SRAM wrappers' clock gates (21)                  0.075
   base      clock network                                   13.128    13.702
   base      total, at least 12 mW lower                     89.994   110.853  met
   eco       record and burst macros, Liberty                 0.125    19.465  met
   eco       u_lane0 fit window, Liberty                      2.453     3.083  met
   eco       u_lane1 fit window, Liberty                      2.452     3.086  met
   eco       SRAM wrappers' clock gates (21)                  0.078
   eco       clock network                                   13.659    14.255
   eco       total, at least 12 mW lower                     92.205   113.939  met
   power goals: 0 of 8 missed

Each record macro draws 0.031 mW and each burst macro 0.016 mW, against
4.260 and 2.956 mW in release 1.2. The block draws 20.9 mW less in the base
revision and 21.7 mW less in the ECO revision. The clock network draws
0.57 mW less than release 1.2's, with 30 fewer ``clkbuf`` cells.

Clock goals
-----------

.. code-block:: text

   revision  figure                                                    value      1.0.1  goal
   base      clk_dfs arrival mean at ss (ns)                           3.335      4.269  met
   base      clkbuf cells                                                762       3206  met
   base      hold delay cells (dlygate)                                  292       1939  met
   base      clock network power at tt (mW)                           13.128     17.073  met
   base      total power at tt (mW)                                   89.994    114.665  met
   eco       clkbuf cells                                                762       3204  met
   eco       setup slack at 12.5 ns, func (ns)                         0.277      0.030  met
   eco       setup slack at 12.5 ns, shift (ns)                       21.832      0.097  met
   base      clk_dfs arrival spread at ss (ns)                         0.783      2.779  met
   base      SRAM clock pin furthest from -0.300 ns, slow (ns)        -0.227             met
   base      SRAM clock pin furthest from -0.168 ns, typical (ns)     -0.211             met
   base      SRAM clock pin furthest from -0.110 ns, fast (ns)        -0.142             met
   clock goals: 0 of 16 missed

(Excerpt; the ECO rows that repeat the base are left out.) Release-6 had
missed the ``clkbuf`` goal with 837 cells. The merge of small leaves, the
second attempt, meets it with 762.

ECO rounds
----------

The frozen base revision fails at 12.5 ns by -0.014 ns at three endpoints.
Round 1 changed nothing, and round 2 resized 32 cells and ends at
+0.277 ns:

.. code-block:: text

   mode   corner   setup WNS setup TNS  fails  hold WNS  hold TNS  fails
   func   slow         0.277     0.000      0     0.320     0.000      0
   func   typical      4.219     0.000      0     0.110     0.000      0
   func   fast         4.649     0.000      0     0.040     0.000      0
   shift  slow        21.832     0.000      0     0.320     0.000      0

As in release 1.2, the ECO's ``drop_changed_wiring`` reports wiring dropped
from 0 nets in each round.

What was not checked
--------------------

- The build was not repeated, and the ECO rounds were not built twice.
- Mutants: all mutants are killed, and 17 of 20 in the control units
  (85%, against a bar of 70%). The survivors are those of release-6, among
  them ``u_lane1.u_fit.fill`` without its reset, which the restart on the
  first sample after a reset masks.
