First full pass
===============

trial-8 took the placed database of trial-7 through the clock tree, global
and detailed route, fill and GDS, to try the new stages. trial-9 is the same
flow run with ``make`` from synthesis, after the scan ports were constrained
by mode. The two differ only in placement, by the scan port bounds, and
their figures agree within a few picoseconds up to detailed routing. The
first full sign-off run judged trial-9 and found the faults that trial-11
fixes (see the end of this record). trial-10 failed in its clock tree
stage, because its script was edited while it ran, and was dropped.

Clock tree
----------

The trial-6 hold misses were ports timed against ``clk_reg`` into
``clk_dfs`` registers. The resets now carry the crossing bound into
``clk_dfs`` with no hold check, since they reach it only through
synchronizers. The scan ports are bounded in functional mode and keep their
hold checks in shift mode, which the flow repairs in a session of its own
(``flow/shift_hold.tcl``). That session found the first flop of each
``clk_dfs`` chain 2.21 ns short of hold and fixed it with 21 hold buffers.

The tree builder still balances gated and free branches coarsely. It left the
lanes' input valid and lag registers 0.635 ns after the mean arrival of
``clk_dfs`` at the slow corner, against a rule of 0.5 ns for port registers.
``flow/port_skew.tcl`` moves each port register more than 0.4 ns from the mean
onto the nearest net of its own tree whose buffer switches within 0.15 ns of
the mean.

.. list-table::
   :header-rows: 1

   * - Figure (trial-9, slow corner)
     - After the tree
     - After the port-register move
     - At global route
   * - ``clk_dfs`` mean latency
     - 4.242 ns
     - 4.241 ns
     - 4.203 ns
   * - ``clk_dfs`` port registers against the mean
     - -0.333 / +0.635 ns
     - -0.332 / +0.411 ns
     - -0.365 / +0.383 ns
   * - ``clk_reg`` port registers against the mean
     - -0.066 / +0.101 ns
     - -0.066 / +0.101 ns
     - -0.049 / +0.080 ns

Slew is repaired before the tree with a 50% margin, because at trial-6 the
antenna diodes raised it to 1.32 ns against the 1.0 ns limit. The same repair
on global-route parasitics had not finished after 17 minutes on trial-8 and
was stopped. Serial chains of four or more repair buffers on high-fanout nets
become buffer trees (287 nets), and serial chains of ``rebuffer`` cells are
removed, since one of 19 unit buffers had added 3.2 ns to a lag-product path.

Global route
------------

Repair on global-route parasitics in incremental mode stopped on trial-8
with ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
(81, 125) usage=65534 limit=3200``. The flow now repairs with the routes
read once and routes the whole design again afterwards. Global routing takes
under a minute and has no overflow. Usage is low (met1 32%, met2 28%, met3
19%, met4 9%, met5 5%).

Setup reads about 0.8 ns worse on global-route parasitics than on placement
parasitics. The worst paths are in the lag product's multipliers, where each
cell of a 25-cell path is 30 to 90 ps slower. The repair at global route
recovered most of it.

.. list-table::
   :header-rows: 1

   * - trial-9
     - After the tree
     - Global route, before repair
     - Global route, after repair
   * - Setup WNS at 12.5 ns, slow
     - -0.26 ns
     - -1.06 ns
     - -0.562 ns
   * - Setup TNS at 12.5 ns, slow
     - -2.02 ns
     - -111.6 ns
     - -7.41 ns
   * - Setup WNS at 13.0208 ns, slow
     - not reported
     - not reported
     - -0.041 ns
   * - Hold WNS, fast
     - +0.05 ns
     - +0.03 ns
     - +0.044 ns

Detailed route
--------------

Detailed routing ran from a clean global route with no overflow, with setup
0.04 ns short at the base period on global-route parasitics, which the
extracted parasitics were expected to recover. The first pass took 31
minutes on 8 threads and ended with no router violation. Antenna repair then
ran three rounds, each with a second routing pass:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets in violation before repair
     - Routing time after repair
   * - 1
     - 140
     - 742 s
   * - 2
     - 14
     - 398 s
   * - 3
     - 5
     - 395 s

No round checks the result of the third repair, so the sign-off's antenna
check is the judge of it. The routed design has 3,590,918 um of signal wire
(met1 1,336,144, met2 1,187,653, met3 805,396, met4 237,675, met5 24,049 um)
and 668,144 vias. The GDS was streamed with KLayout and has 578 cells.

Sign-off of trial-9
-------------------

``make signoff`` on trial-9 ran every check. Its main findings:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
     - Fix in trial-11
   * - equiv, gatesim, power, ir
     - five SRAM clock inputs differ from the synthesized netlist, and every
       bench run but one fails on the final netlist
     - the flow joined each SRAM clock pin to the nearest leaf of any tree,
       and five of them landed below clock gates
     - only leaves of the free ``clk_dfs`` tree are taken
   * - clocks
     - clock-pin slew 386.51 ps at the typical corner, 140 of 7,438 pins over
       150 ps
     - port registers moved onto a far branch net, and small gated groups
       driven straight from ``sdlclkp_1``
     - the moved registers get a buffer of their own, and every clock gate
       is ``sdlclkp_4``
   * - antenna
     - one net, an SRAM ``csb1`` tie-off on met3, ratio 15,193 against 8,338
     - one tie cell served all the constant pins of each SRAM
     - ``repair_tie_fanout`` gives each pin its own tie cell
   * - electrical
     - 33 pins over the 1.0 ns slew limit (worst 1.421 ns), two SRAM outputs
       over their 27.56 fF capacitance limit
     - timing repair at global route resized drivers after the last slew
       repair
     - slew is repaired again after timing repair
   * - slack
     - setup met in both modes at both corners; hold misses by 14 ps at five
       endpoints at the fast corner (an SRAM read register into a scan input)
     - the 50 ps hold margin of global route was used up by extraction
     - none yet; left for the ECO stage
   * - rtl
     - 99 registers unmatched and 456 undecided against the RTL, in the
       CORDIC's last phase stage and the frequency unit's partial products
     - not settled; see below
     - none

The rtl check's unmatched registers sit next to registers that synthesis
removed as constant, which the check lists as only in the RTL: bit 0 of
``phase``, ``square_i`` and ``square_q``, some bits of the CORDIC's
``stage_z``, and the low bits of the mean units' ``partial_sum``. These
registers have no reset. The likely cause is that Yosys replaces a
flip-flop whose input is constant by that constant, while the check starts
both designs from the same random state, in which the RTL's flip-flop can
hold the other value until it is first loaded. This has not been proved.
Gate-level simulation of the synthesized netlist passes every bench run
from three random starts and from all ones, and equiv proves the final
netlist equal to the synthesized one apart from the SRAM clocks above.
