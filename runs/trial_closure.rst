Closure of the base revision, first pass (trial-12)
====================================================

trial-12 is the first full build after the misses of trial-11 were taken in
hand by class. It was built by ``make`` at commit ``2646077`` on 8 threads
and judged by ``make signoff`` at the same commit. Its inputs were the RTL
after the rebalance (the record "RTL rebalance after freeze"), the fixed
freeze outline, ports buffered at placement with their nets kept, high-fanout
nets built as trees at placement, hold repaired at the slow, typical and
fast corners, and the clock tree of cts-8 (the record "Clock tree from a
plan"). The routed repair was off, because its detailed route stopped on
DRT-1231 three times on this database (the record "Repair on the routed
database").

Some lines of the sign-off run:

.. code-block:: text

   fail hold/func/ff_n40C_1v95: -0.17033 ns (at least 0), u_grouper.first_freq[17]_reg/Q
        to u_scorer.new_freq[1]_reg/D; 9 of 15132 endpoints miss
   fail port_skew/func/ss_100C_1v60/clk_dfs: 0.50016 ns (at most 0.5),
        u_lane1.u_framer.pulse_valid_reg/CLK at 4.762, mean 4.261; 1 of 174 port registers over
   fail slew/func/tt_025C_1v80: 189.47 ps (at most 150), u_lane1.u_framer.pulse_slope[12]_reg/CLK;
        32 of 7516 pins over
   fail slew/func/ss_100C_1v60: 12 pins over; worst u_lane0.u_fit.u_window.u_macro/web0 1.2 ns (at most 1)
   PASS  rtl          7 of 7 items passed, 625 s
   PASS  drc          3 of 3 items passed, 1603 s
   SIGNOFF FAIL petrolia_dfs (not signed off): 25 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-11
     - trial-12
   * - Setup at 13.0208 ns, extracted
     - +0.197 ns
     - +0.020 ns
   * - Setup at 12.5 ns
     - -0.352 ns (global route)
     - -0.356 ns (global route), -0.272 ns (extracted)
   * - Worst hold, extracted
     - -0.072 ns (shift, tt)
     - -0.170 ns (ff)
   * - Mean clock latency, slow
     - 4.07 ns
     - 4.26 ns
   * - Port-register skew
     - 0.299 ns
     - 0.50016 ns
   * - Clock pins over 150 ps at tt
     - 126 of 7,438, worst 279.9 ps
     - 32 of 7,516, worst 189.5 ps
   * - Pins over the 1.0 ns slew limit
     - 44, worst 1.565 ns
     - 12, worst 1.2 ns
   * - Capacitance misses
     - 1
     - 0
   * - Ports without a buffer
     - 2
     - 0
   * - rtl check
     - 103 registers differ
     - passes
   * - Logic cells (sign-off)
     - 71,063
     - 70,035
   * - IR drop
     - 0.214%
     - 0.215%
   * - Power at tt
     - 117.6 mW
     - 114.7 mW

The rtl, port-buffer and capacitance misses are gone, and the clock-pin
and signal slew misses are a quarter of trial-11's. The hold misses are
larger. They lie between clock domains that the tree now places further
apart: the gates of late port-register domains are fed from earlier
branches, and a path from ``u_grouper.first_freq`` into ``u_scorer.new_freq``
misses by 170 ps at the fast corner. Hold was repaired at every corner on
placement and global-route parasitics with a 50 ps margin, but the global
route stage's report already showed -0.275 ns after its repair, and the
repair on the routed database, which is meant to take the rest, did not run.
Setup at 13.0208 ns is met by only 20 ps, against 197 ps at trial-11, and
the mean clock latency rose by 0.2 ns.

The flow's own clock table (``clock_tree_8_repair.txt``) gives, at the
typical corner on its own extraction, 65 of 7,688 sink pins over 150 ps
(worst 328 ps on an antenna diode on a branch net of the register tree, the
worst register pin 189 ps, as in sign-off). Its count includes diode pins,
which sign-off does not count. The SRAM clock pins are -0.54 to +0.57 ns
from the register mean at the slow corner, not at the planned -0.3 ns. The
project's six own checks passed in the same run (SRAM power, feed points,
floorplan, pin order, four-state simulation of the final netlist, scan flush
of eight chains).

What failed or went unchecked: the routed repair (DRT-1231), and so the
hold closure; the sign-off's DRC density, which it does not check; the
scan flush and the four-state simulation ran on the final netlist only, not
at other stages. The netlist is not frozen.

Closure of the base revision (trial-13)
=======================================

trial-13 is the base revision as it was signed off. It was built by
``make signoff`` from a clean checkout of commit ``b538ce3`` on 8 threads,
with the routed repair of that commit on by default (the record "Repair on
the routed database", rt-6 to rt-8). Before its sign-off step the checkout
was moved to ``8234e04``, which changed only the pending list (emptied) and
a run record, and the run was restarted at the hand-off step with
``SIGNOFF_ARGS=--record`` so that ``runs/signoff.csv`` holds its figures.
The flow files of both commits are the same, so no stage before the hand-off
ran again.

Some lines of the run:

.. code-block:: text

   Routed repair: 12 clock leaves with register pins over 0.130 ns at the typical corner
   Routed repair: 24 clock buffers added
   Detailed route: no access point on u_scorer.entry_valid[60]_reg/RESET_B, wires of fanout_tree_210_net cleared, attempt 2
   Routed repair, after: func fast setup WNS 2.267 ns, hold WNS 0.052 ns
   Routed repair, after: shift fast setup WNS 2.267 ns, hold WNS 0.053 ns
   PASS  clocks       16 of 16 items passed, 426 s
   PASS  drc          3 of 3 items passed, 1632 s
   SIGNOFF PASS petrolia_dfs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff.sh: 7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-12
     - trial-13
   * - Setup at 13.0208 ns, slow, both modes
     - +0.020 ns
     - +0.030 ns (``scan_out[7]`` budget), +0.267 ns register to register
   * - Setup at 12.5 ns, slow, extracted
     - -0.272 ns
     - -0.254 ns
   * - Worst hold (slow, typical, fast)
     - -0.071, -0.151, -0.170 ns
     - +0.317, +0.051, +0.038 ns
   * - Port-register skew, slow
     - 0.50016 ns
     - 0.48967 ns
   * - Worst clock-pin slew at tt
     - 189.5 ps, 32 pins over
     - 136.5 ps, none over
   * - Pins over the 1.0 ns slew limit
     - 12
     - none (worst 0.735 ns, an SRAM address pin)
   * - Mean clock latency, slow
     - 4.26 ns
     - 4.28 ns
   * - Placed cells
     - 89,988
     - 90,085
   * - IR drop
     - 0.215%
     - 0.215%
   * - Power at tt
     - 114.7 mW
     - 114.7 mW

The routed repair added 24 clock buffers for 12 split leaves, resized three
drivers and buffered one net in its clock pass, then 58 hold cells in
functional mode and 2 in shift mode. Its first detailed route stopped on
DRT-1231 at the same reset pin as in trial-12, and the retry passed. The
routed database of trial-13 is not identical to trial-12's although the
inputs of every stage were the same: the global route stage's database
already differed in content, and the detailed route ended with 8 nets left
for the third antenna round against trial-12's 2. The repair found 12
leaves to split instead of 13 and reached -0.254 ns at 12.5 ns instead of
-0.320 ns.

A weakness of the repair stage was seen in its logs. When the router stops
on DRT-1231, the stage routes again in the same session, and that second
route starts from the first one's partial wiring. In trial-13 it ended with
182 violations (146 shorts) after 64 iterations, and the next pass's route
cleared them, so the final route reported none and the sign-off's DRC and
routing checks passed. Had the retry fallen in the last pass, the stage
would have left those violations for the sign-off to find. Restarting the
route from the saved unrouted database, as the ECO rounds do, would avoid
it, but it changes the frozen flow, so it is left for a later revision.

What went unchecked: the flow's own clock check still counts antenna diode
pins as clock pins (27 over 150 ps at tt, all diodes and SRAM pins), so its
stop stays off. DRC density is not checked by the sign-off.
