ECO rounds at 80 MHz on trial-12 (eco-12)
==========================================

The ECO revision of Petrolia-DFS runs ``clk_dfs`` at 12.5 ns on the frozen
routed database, changed only by the timing ECO rounds in ``eco/``. Run
eco-12 develops those rounds on the routed database of trial-12 (built at
commit ``2646077``), which stands in for the frozen one until the base
netlist is frozen. The scripts were those of commit ``06f6e35``, run with::

    make -j2 -f Makefile -f flow/eco.mk FROZEN_DIR=<trial-12 results> ECO_DIR=build/eco12 eco eco-changes

Every OpenROAD session ran on four threads. The two rounds took 53 minutes
with their extraction and timing, most of it in the detailed router.

The goal was met: setup at 12.5 ns is +0.024 ns at the slow corner in
functional mode and +0.112 ns in shift mode, hold is met at all three
corners in both modes, and the rounds changed 91 of 89,988 standard cells.

Cause
-----

The 32 endpoints of trial-12 below 0.1 ns of setup slack lie in the lag
product of lane 1 (``u_lane1.u_lag_product``), in the slope mean of the
framer of lane 1, in the grouper's mean and in the address paths of the
pulse record memories. The first two are not slow logic. Their paths carry
hold delay cells (``dlygate4sd3_1``, 1.2 to 1.3 ns each at the slow corner)
that the flow's hold repair inserted, and they need only part of them. The
second worst path carries seven:

.. code-block:: text

   Startpoint: u_lane1.u_lag_product.imag_sum[9]_reg
   Endpoint: u_lane1.u_lag_product.out_imag_negated[24]_reg
      4.694 v u_lane1.u_lag_product.imag_sum[9]_reg/Q (sky130_fd_sc_hd__sdfxtp_1)
      1.225    5.919 v hold11950/X (sky130_fd_sc_hd__dlygate4sd3_1)
      1.334    7.529 v hold11951/X (sky130_fd_sc_hd__dlygate4sd3_1)
      1.260    9.652 v hold12065/X (sky130_fd_sc_hd__dlygate4sd3_1)
      ...
      1.223   17.336 v hold11885/X (sky130_fd_sc_hd__dlygate4sd3_1)
                                    -0.256   slack (VIOLATED)

Of the 13.25 ns of cell delay on that path, 8.8 ns are in delay cells, and
each of them has between 0.33 and 1.08 ns of hold slack at its worst
corner. The capture register is clocked 1.29 ns after the launch register,
which the delay cells cover for hold on the shortest paths, but the cells
sit on nets that the long path shares. On the worst path of all
(``u_lane1.u_framer.u_slope_mean.partial_sum[25]_reg`` to
``u_lane1.u_framer.result_slope[13]_reg``, -0.272 ns) one delay cell at the
register output serves only the scan input of the next register in the
chain (``u_writer.entry[158]_reg/SCD``), and the functional path pays its
1.22 ns as well.

Round 1: delay cells on the worst paths
---------------------------------------

For every delay cell on a path with less than twice the setup margin
(0.1 ns), the round tries the cells of a ladder from the fastest
(``buf_1``, ``dlymetal6s2s_1``, ``dlygate4sd1_1``, ``dlymetal6s4s_1``,
``dlygate4sd2_1``, ``dlymetal6s6s_1``) and keeps the first one that leaves
the hold slack through the cell at 50 ps or more at the slow, typical and
fast corners. When no cell of the ladder does, and the endpoint that needs
the hold delay has at least 1 ns of setup slack, that endpoint gets a delay
cell of its own beside it, and the ladder is tried again. The round then
repairs hold in both modes, as before.

.. code-block:: text

   ECO: 32 endpoints below 0.1 ns, 21 delay cells on their paths
   ECO: u_writer.entry[158]_reg/SCD given delay cell eco_hold_1, hold 0.246 ns
   ECO: hold11679 sky130_fd_sc_hd__dlygate4sd3_1 to sky130_fd_sc_hd__buf_1, setup slack -0.272 to 0.693 ns, hold slack 0.271 ns
   ECO: hold11885 sky130_fd_sc_hd__dlygate4sd3_1 to sky130_fd_sc_hd__buf_1, setup slack -0.256 to 0.691 ns, hold slack 0.110 ns
   ECO: hold11622 kept as sky130_fd_sc_hd__dlygate4sd3_1, its hold slack is needed
   ECO: pass 3, 0 delay cells made faster, 2 loads given a delay cell
   [INFO RSZ-0032] Inserted 22 hold buffers.
   [INFO RSZ-0032] Inserted 2 hold buffers.

Eighteen delay cells were made faster (seventeen to ``buf_1``), two loads
got their own delay cell, and the hold repair added 22 cells in functional
mode and 2 in shift mode for the hold misses that trial-12 already had.
The slow corner went from -0.272 to -0.027 ns, with five endpoints left
failing in the grouper's mean, the pulse record address and the CORDIC of
lane 1. The round's own estimate and the routed, extracted figure agreed to
the picosecond.

Round 2: sizing
---------------

Round 2 sizes the cells of the paths left, with three times the setup
margin (0.15 ns), then repairs hold, which found nothing in either mode.

.. code-block:: text

   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0051] Resized 34 instances: 34 up, 0 up match, 0 down, 0 VT
   ECO: func after setup repair, slow setup 0.058 ns hold 0.305 ns
   [INFO RSZ-0033] No hold violations found.

Routed and extracted, the slow corner came out at +0.024 ns, 34 ps below
the repair's estimate. The worst endpoint is now
``u_lane1.u_cordic.g_stage[1].v_start[17]_reg/D``, followed by the address
pins of ``u_writer.g_memory[2]`` at +0.09 ns.

Timing
------

Figures are from ``make eco-report`` (``eco/timing.tcl`` on parasitics
extracted from each result, one session for each mode and corner), in ns.
TNS counts only failing endpoints.

.. list-table:: Setup at 12.5 ns: WNS (TNS, failing endpoints)
   :header-rows: 1

   * - Mode, corner
     - trial-12
     - Round 1
     - Round 2
   * - func, slow
     - -0.272 (-2.984, 25)
     - -0.027 (-0.046, 5)
     - +0.024
   * - func, typical
     - +1.618
     - +1.628
     - +1.659
   * - func, fast
     - +2.263
     - +2.268
     - +2.286
   * - shift, slow
     - +0.020
     - +0.036
     - +0.112
   * - shift, typical
     - +1.618
     - +1.628
     - +1.659
   * - shift, fast
     - +2.263
     - +2.268
     - +2.286

.. list-table:: Hold: WNS (TNS, failing endpoints)
   :header-rows: 1

   * - Mode, corner
     - trial-12
     - Round 1
     - Round 2
   * - func, slow
     - -0.071 (-0.167, 3)
     - +0.299
     - +0.299
   * - func, typical
     - -0.151 (-0.343, 4)
     - +0.123
     - +0.121
   * - func, fast
     - -0.170 (-0.488, 9)
     - +0.052
     - +0.053
   * - shift, slow
     - -0.071 (-0.167, 3)
     - +0.299
     - +0.299
   * - shift, typical
     - -0.151 (-0.484, 5)
     - +0.123
     - +0.121
   * - shift, fast
     - -0.170 (-0.598, 10)
     - +0.052
     - +0.053

Instance changes
----------------

``make eco-changes`` counts against the 89,988 standard cells of trial-12
without fill, decap and tap cells. The limit of 4% is 3,600 cells. The
added cells of round 1 are the 2 delay cells for single loads, the 24 hold
buffers and 13 antenna diodes.

.. list-table::
   :header-rows: 1

   * - Round
     - Added
     - Resized
     - Moved
     - Removed
     - In the round
     - All rounds
   * - 1
     - 39
     - 18
     - 0
     - 0
     - 57
     - 57 (0.06%)
   * - 2
     - 0
     - 34
     - 0
     - 0
     - 34
     - 91 (0.10%)

Routing
-------

Each round now saves its database after the incremental global route
(``unrouted.odb``), and ``eco/route.tcl`` routes it in a session of its
own. The first attempt of round 1 stopped in the router's first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_scorer.entry_valid\[60\]_reg/RESET_B does not have access point
   ECO: no access point on u_scorer.entry_valid\[60\]_reg/RESET_B, net fanout_tree_210_net listed to be dropped
   ECO: round1 routes again without the wires of fanout_tree_210_net

The register is far from every change. The second attempt, started from
the unrouted database with the wires of that reset net dropped, routed in
529 s with no violation, and one antenna round (one diode net, 527 s) left
none. Round 2 routed at the first attempt in 733 s, with no violation and no
antenna violation.

An earlier run of round 1 retried the route in the same session after
dropping the same net. The router then began from the first attempt's
partial wiring: its first iteration opened with 169 violations, 64
iterations left all of them (122 shorts, 46 spacing, 1 cut short, up to
75 um from the nearest change and several of them against clock leaf
nets), and the run was stopped. You must therefore never retry a detailed route in the session
that it stopped in. The route script fails when violations remain, and
writes the database to ``violations.odb`` for inspection.

Rounds on the routed repair (eco-12r)
-------------------------------------

The frozen database will carry the routed repair stage of the flow, so the
same scripts were run again, unchanged, on a trial-12 database that had
been through that stage at commit ``b538ce3`` (clock leaf copies, slew
drivers and hold in both modes), with ``ECO_DIR=build/eco12r``. Hold was
already met there, and setup started 50 ps worse. Neither route met DRT-1231,
and both ended with no violation and no antenna violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed repair
     - Round 1
     - Round 2
   * - Setup, func, slow
     - -0.322 (-2.350, 23)
     - -0.026 (-0.053, 5)
     - +0.029
   * - Setup, shift, slow
     - +0.037
     - +0.037
     - +0.113
   * - Hold, worst of all corners and modes
     - +0.044 (fast)
     - +0.052 (fast)
     - +0.053 (fast)
   * - Cells changed, all rounds
     - 0
     - 19 (16 delay cells made faster, 2 single-load delay cells, 1 hold buffer)
     - 53 of 90,088 (0.06%)

Round 1 gave the same two loads their own delay cell as on trial-12, and
round 2 resized 34 cells again.

Sign-off subset
---------------

The result of round 2 was judged with ``signoff run
signoff/petrolia_dfs_eco.toml --only frozen,timing,placement,routing,antenna
-D results=build/eco12 --out build/eco12_signoff``. It passed ``frozen``
(no change to logic, pins, pin order or outline), ``placement``,
``routing`` (0 router violations), ``antenna``, ``parasitics``, ``slack``,
``corners``, ``exceptions``, ``constrained`` and ``sdc``, and gave
``setup_slack_ns`` 0.024063 and ``hold_slack_ns`` 0.052535, as the round
reports did. It failed ``clocks`` and ``electrical`` on misses that trial-12
already had.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - trial-12
     - eco-12, round 2
   * - Pins over the 1.0 ns slew limit, slow
     - 12, worst 1.2 ns
     - the same 12 pins, worst 1.2 ns
   * - Capacitance misses
     - 0
     - 0
   * - Port-register skew, ``clk_dfs``, slow
     - 0.50016 ns
     - 0.50058 ns
   * - Register clock pins over 150 ps, typical
     - 32, worst 189.47 ps
     - 32, worst 183.75 ps

The sign-off counts 26 cells added, 52 resized, 27 moved and 356 nets
rerouted. It leaves the antenna diodes out of the added cells and counts a
resized cell that legalization moved under both resized and moved.

What failed or went unchecked
-----------------------------

- The margin is small. Round 2 ended 34 ps below its estimate, at
  +0.024 ns, where the trial on trial-11 ended 55 ps below. The frozen
  database will differ from trial-12 by the routed repair's clock leaf
  copies and hold buffers, which on trial-12 made the worst path 48 ps
  worse (-0.320 ns) before any ECO, so the rounds must be run on it before the figures
  above are quoted for the ECO revision.
- In a development session of round 1, ``report_tns`` read -14.95 ns after
  the cell swaps, where every path search read -0.027 ns, so the rounds no
  longer print it.
- In round 2 the resized cells' nets had lost their wires before the round
  dropped them (``wiring dropped from 0 nets`` for 81 nets to route); the
  router laid all 81 out afresh.
- Equivalence, gate-level simulation, the bench at 12.5 ns, DRC, LVS, power
  and IR drop were not run on the ECO results, and the hand-off views of
  the ECO revision were not written.
- Slew and capacitance are not in the round reports, and were judged only
  by the sign-off subset. The skew of ``u_lane1.u_framer.pulse_valid_reg``
  grew by 0.42 ps, because the register mean moved, and stays over its
  limit as in trial-12.

ECO rounds on the frozen database (eco-13)
==========================================

Run eco-13 applies the rounds to the frozen database, the base revision of
trial-13, in the same clean checkout. It ran ``make -j3 eco`` at commit
``6bc3223`` (rounds as in eco-12, with the ECO's settings passed to each
session on four threads), and took 35 minutes. Neither
detailed route met DRT-1231.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, func, slow
     - Setup, shift, slow
     - Hold (slow, typical, fast)
     - Cells changed (all rounds)
   * - frozen (trial-13)
     - -0.254 ns, TNS -2.441 ns, 23 endpoints
     - +0.030 ns
     - +0.317, +0.051, +0.038 ns
     - 0
   * - round 1
     - -0.032 ns, TNS -0.073 ns, 5 endpoints
     - +0.030 ns
     - +0.317, +0.072, +0.053 ns
     - 20
   * - round 2
     - +0.017 ns
     - +0.103 ns
     - +0.317, +0.073, +0.053 ns
     - 53 of 90,085 (0.06%)

Round 1 made 16 delay cells faster and gave 4 loads a delay cell of their
own (20 cells, 50 nets routed again in 552 s). Round 2 resized 33 cells for
setup (79 nets, 534 s) and found no hold miss. Both routes ended with no
violation and no antenna violation. Round 2's estimate was +0.055 ns and the
routed, extracted result +0.017 ns, so the margin left at 12.5 ns is thin.

The ECO revision was then judged with ``REVISIONS=eco SIGNOFF_ARGS=--record
make -j2 signoff`` in the same checkout, which wrote its hand-off views and
ran the sign-off and the own checks on it:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 309 s
   PASS  slack        48 of 48 items passed, 271 s
   PASS  drc          3 of 3 items passed, 1672 s
   SIGNOFF PASS petrolia_dfs_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   eco_changes: PASS, 53 of 90085 standard cells changed (0.06%, limit 4%)
   signoff.sh: 6 passed, 0 failed

Its worst setup path at 12.5 ns is now in the CORDIC of lane 1
(``u_lane1.u_cordic.g_stage[0].x_start[1]_reg`` to
``g_stage[1].v_start[17]_reg``, +0.017 ns), and the pulse latency in the bench
at 12.5 ns is 20 cycles, as in the base revision.
