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

trial-11 and its sign-off
-------------------------

trial-11 starts from trial-9's placed database and runs the fixed clock
tree, global route, detailed route, fill and GDS stages. It added 158 tie
cells, resized 115 clock gates, and gave the two groups of late port
registers a buffer each. Eleven of the 14 SRAM clock pins lie more than
100 um from the nearest leaf of the free tree (up to 1,107 um), and each got
a buffer beside it. The static IR drop is 0.214% (3.86 mV) with the feed
points at the 258 strap ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-9
     - trial-11
   * - Setup WNS / TNS at 12.5 ns, global route
     - -0.562 / -7.41 ns
     - -0.352 / -6.21 ns
   * - Setup slack at 13.0208 ns, sign-off, ss, both modes
     - +0.136 ns
     - +0.197 ns
   * - Hold slack, sign-off, ff, func / shift
     - -0.014 / -0.014 ns
     - -0.025 / -0.033 ns
   * - Hold slack, sign-off, tt, shift
     - not failing
     - -0.072 ns (``scan_in[5]``)
   * - ``clk_dfs`` latency, sign-off, ss
     - 4.16 ns
     - 4.01 ns
   * - Port-register skew, sign-off
     - 0.397 ns
     - 0.299 ns
   * - Clock-pin slew, sign-off, tt
     - 386.5 ps, 140 pins over 150 ps
     - 279.9 ps, 126 pins over
   * - Antenna violations, sign-off
     - 1 net
     - none
   * - Slew over 1.0 ns, sign-off, ss
     - 33 pins
     - 44 pins
   * - Detailed routing time, 8 threads
     - 31 + 12 + 7 + 7 minutes
     - 25 + 16 + 9 + 6 minutes
   * - Antenna nets before each repair round
     - 140, 14, 5
     - 150, 5, 1

``make signoff`` on trial-11 ended with ``SIGNOFF FAIL petrolia_dfs (not
signed off): 25 passed; failed: rtl, slack, clocks, electrical``. lock,
design, bench, coverage, mutants, gatesim, size, equiv, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, sdc, constrained, exceptions and goals passed, in both
modes at the slow, typical and fast corners. The failures are listed in
``signoff/pending`` with their figures, so the next run's verdict is OPEN
until they are fixed. Some lines of the run:

.. code-block:: text

   fail hold/func/ff_n40C_1v95: -0.02486 ns (at least 0), u_scorer.g_memory[1].u_memory.p0_rdata[19]_reg/Q
        to u_grouper.u_mean.u_divider.remainder[10]_reg/SCD; 2 of 14974 endpoints miss
   fail hold/shift/tt_025C_1v80: -0.071515 ns (at least 0), scan_in[5] to u_lane0.u_framer.last_freq[3]_reg/SCD
   fail slew/func/tt_025C_1v80: 279.92 ps (at most 150), u_lane0.u_cordic.stage_valid[1]_reg/CLK; 126 of 7438 pins over
   fail slew/func/ss_100C_1v60: 44 pins over; worst u_regs.u_dropped1_count.u_gate.u_cell/GATE 1.565 ns (at most 1)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_dfs_n, rst_reg_n
   PASS  drc          3 of 3 items passed, 1900 s
   PASS  lvs          11 of 11 items passed, 1111 s
   PASS  ir           2 of 2 items passed, 704 s

Power on the bench's workload is 117.6 mW at the typical corner, of which
59.6 mW are the SRAMs: 2.96 to 4.26 mW each from Liberty and the 5 mW each
that the limits add (``scripts/macro_power.py``). The power and IR figures
are estimates, because the SRAM figures are. DRC density was not checked.

The project's own checks ran in the same ``make signoff``: the feed points
match the grid, the pin order holds, the four-state simulation of the final
netlist finds no unknown output after reset, and the scan flush passes on
the final netlist (8 chains, 7,424 flops). The floorplan check failed to run
in the trial folder, which lacked the floorplan database
(``std::__ios_failure`` on reading it); run again with ``--floorplan``
pointing to trial-9's, from which trial-11 was placed, it passed with no
failure.

A session at the typical corner on the sign-off's parasitics lists 130
clock pins over 150 ps, 126 of them on ``clkbuf_16`` leaves with 6 to 25
loads and 4 behind the new ``clkbuf_8`` SRAM clock buffers. Several of those
leaves also feed the buffers added for far SRAM clock pins and for the moved
port registers, whose long wires now hang on them. The rest are branch
nets that carry registers and leaves of gated trees whose sinks are spread.

Not fixed in this pass: the hold misses of a few tens of picoseconds (an
ECO stage on the routed database is the plan), the clock-pin slew, the slew
and port-buffer misses, and the rtl check, whose fix is to keep the
constant registers through synthesis. Setup at the ECO period of 12.5 ns is
0.352 ns short at global route.
