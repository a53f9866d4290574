Release 1.1 build (release-3)
=============================

Release 1.1 rebuilds the implementation from placement on with the flow's
own clock trees (specification, section Clock trees) and keeps the RTL, the
netlist's function, the outline, the macros' places and the pin order of
release 1.0.1. Run release-3 built it from a clean clone of commit
``b1400ad`` in a folder beside the project's others, with an empty
``build/`` linked to a new folder, and ran::

    make -j3 signoff eco-report SIGNOFF_ARGS=--record

on 8 threads for the base stages and 4 for the ECO sessions. The flow's
clock check at the routed repair, whose stop is on, passed without help.
The first sign-off step stopped on the pending list: the base revision's
``clocks`` check failed with ``nothing fails under the pending row
petrolia_dfs:clocks:port_skew/func/ss_100C_1v60/clk_reg: remove the row``,
a row left from trial-16, whose ``clk_reg`` port skew release-3 no longer
misses. Every other base check that had ended had passed. The run was
stopped there, the checkout was moved to commit ``57bb0c1``, which only
empties ``signoff/pending``, and the same command was run again in the same
checkout. No flow, ECO or hand-off stage ran again; only
``scripts/signoff.sh`` did.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis to the base revision's GDS
     - 1 h 24 min
   * - ECO rounds 1 and 2 with extraction and timing
     - 27 min (beside the base revision's hand-off views)
   * - Hand-off views, base and ECO
     - 6 min each
   * - First sign-off step, stopped in the base revision's ``drc``
     - 17 min
   * - Sign-off and own checks, both revisions, at ``57bb0c1``
     - 1 h 16 min (base 33 min, ECO 36 min, own checks and goals the rest)

The clock tree stage
--------------------

From the stage's log:

.. code-block:: text

   Clock tree: clk_dfs drives 113 gates, 14 other sinks and 133 ungated leaves from 64 taps
   Clock tree: clk_reg drives 5 sinks through 2 levels of branches
   Clock balance: clk_dfs round 4, sinks -0.178 to +0.174 ns from their targets, 4 changed
   Clock tree: 29 clock gates over 0.1 ns driven from a buffer beside them
   Clock balance: clk_dfs round 2, sinks -0.201 to +0.182 ns from their targets, 5 changed
   Clock balance: SRAM pins round 4, -0.031 to +0.097 ns from -0.300 ns, 10 changed
   Clock tree: 1 clock gates over 0.1 ns driven from a buffer beside them
   Port registers: clk_reg slow, 78 registers, mean latency 2.653 ns, spread -0.314 to +0.249 ns

The routed repair's clock pass split 8 leaves over 130 ps at the typical
corner and found no clock gate over it, so it added no gate buffer. Its
three passes changed 19, 36 and 0 cells. The flow's clock table on the
routed, extracted base (``clock_tree_8_repair.txt``):

.. code-block:: text

   8_repair, slow corner, extracted parasitics
     clk_dfs: 7431 registers, latency mean 3.436 ns, 2.972 to 3.838 ns, skew 0.866 ns, up to 9 cells deep
     clk_reg: 85 registers, latency mean 2.530 ns, 2.176 to 2.773 ns, skew 0.597 ns, up to 8 cells deep
     clock buffers: 791 clkbuf cells, 17868 um2
     hold delay cells: 287 dlygate cells
     clock network: 946 buffers and inverters between the clock ports and the clock pins
   8_repair, typical corner, extracted parasitics
     clk_dfs: 7431 registers, latency mean 1.912 ns, 1.672 to 2.133 ns, skew 0.461 ns, up to 9 cells deep
     clock-pin slew: worst 0.141 ns at u_lane1.u_fit.u_window.u_macro/clk0, 0 of 7645 sink pins over 0.150 ns
   8_repair, fast corner, extracted parasitics
     clk_dfs: 7431 registers, latency mean 1.256 ns, 1.107 to 1.409 ns, skew 0.302 ns, up to 9 cells deep

The SRAM clock pins lie -0.403 to -0.233 ns from the register mean at the
slow corner (plan -0.300 ns), -0.223 to -0.078 ns at the typical corner
(plan -0.167 ns, the same share of the mean latency) and -0.142 to -0.036 ns at the
fast corner (plan -0.110 ns).

ECO rounds
----------

The base revision came to the ECO rounds at -0.008 ns of setup at 12.5 ns
in functional mode (release-2: -0.249 ns, trial-16: -0.254 ns) and
+0.058 ns in shift mode, on the flow's extraction. Round 1 found 2 delay
cells on the paths of the 23 endpoints below 0.2 ns and changed nothing.
Round 2 resized 40 cells, and the worst path is then the ``scan_out[7]``
budget in both modes, a port path whose slack does not depend on the
``clk_dfs`` period:

.. code-block:: text

   eco_changes: PASS, 40 of 87769 standard cells changed (0.05%, limit 4%)
   mode   corner   setup WNS setup TNS  fails  hold WNS  hold TNS  fails
   func   slow         0.064     0.000      0     0.184     0.000      0
   func   typical      1.630     0.000      0     0.087     0.000      0
   func   fast         2.267     0.000      0     0.036     0.000      0
   shift  slow         0.064     0.000      0     0.184     0.000      0

The worst register-to-register path at 12.5 ns after round 2 has +0.153 ns
(``u_grouper.record_lane_reg`` to ``u_grouper.u_mean.weight_sum[16]_reg``).

Sign-off
--------

Base revision, from the make log of the second sign-off step:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 275 s
   PASS  clocks       16 of 16 items passed, 369 s
   PASS  lvs          11 of 11 items passed, 964 s
   PASS  drc          3 of 3 items passed, 1726 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS petrolia_dfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   macro_power: PASS, the report's macro_power_mw is 59.615 mW
   pin_order: PASS
   handoff_sdc: PASS: 78 port-group slacks and 3167 port-path endpoints compared to 1 ps, 0 misses
   xcheck: PASS, no output unknown in 400 clk_dfs cycles after reset
   scan: PASS, 8 chains of 7502 flops flushed
   power_sources: signoff/power_sources.toml matches the grid (VDD 128, VSS 130)
   check_floorplan: 0 failed

ECO revision:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 302 s
   PASS  frozen       4 of 4 items passed, 401 s
   PASS  clocks       16 of 16 items passed, 459 s
   PASS  lvs          11 of 11 items passed, 1106 s
   PASS  drc          3 of 3 items passed, 1837 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS petrolia_dfs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   macro_power: PASS, the report's macro_power_mw is 60.635 mW
   pin_order: PASS
   handoff_sdc: PASS: 78 port-group slacks and 3167 port-path endpoints compared to 1 ps, 0 misses
   xcheck: PASS, no output unknown in 400 clk_dfs cycles after reset
   scan: PASS, 8 chains of 7502 flops flushed
   eco_changes: PASS, 40 of 87769 standard cells changed (0.05%, limit 4%)
   signoff.sh: 18 passed, 0 failed

The sign-off's frozen check counts 40 resized and 17 moved cells, none
added or removed, and 131 nets routed again. Three of the resized cells
(``rebuffer7234``, ``wire7431``, ``wire7491``) became ``clkbuf`` cells,
since the ECO's sizing does not bar them; so the ECO revision has 794
``clkbuf`` cells against the base's 791.

``runs/signoff.csv`` is the output of ``--record`` in this run. Against
release-2 the record's cell area fell from 848,332 to 821,908 um2 (base),
power from 114.67 to 110.81 mW, the base setup slack rose from +0.013 to
+0.058 ns and hold from +0.031 to +0.037 ns, and the count of excepted
endpoints went from 1,510 to 1,508 with the same 14 exceptions, which was
not looked into.

The goals, as ``scripts/clock_goals.py`` printed them at the end of the
run:

.. code-block:: text

   revision  figure                                                    value      1.0.1  goal
   base      clk_dfs arrival mean at ss (ns)                           3.436      4.269  met
   base      clkbuf cells                                                791       3206  met
   base      clock delay cells (clkdlybuf)                               155          0
   base      hold delay cells (dlygate)                                  287       1939  met
   base      clock network power at tt (mW)                           13.666     17.073  met
   base      total power at tt (mW)                                  110.806    114.665  met
   eco       clk_dfs arrival mean at ss (ns)                           3.436      4.268  met
   eco       clkbuf cells                                                794       3204  met
   eco       clock delay cells (clkdlybuf)                               155          0
   eco       hold delay cells (dlygate)                                  287       1927  met
   eco       clock network power at tt (mW)                           14.218     17.763  met
   eco       total power at tt (mW)                                  113.891    117.904  met
   eco       setup slack at 12.5 ns, func (ns)                         0.064      0.030  MISSED
   eco       setup slack at 12.5 ns, shift (ns)                        0.064      0.097  MISSED
   base      clk_dfs arrival spread at ss (ns)                         0.866      2.779  met
   base      SRAM clock pin furthest from -0.300 ns, slow (ns)        -0.403             met
   base      SRAM clock pin furthest from -0.167 ns, typical (ns)     -0.078             met
   base      SRAM clock pin furthest from -0.110 ns, fast (ns)        -0.036             met
   clock goals: 2 of 16 missed

The one goal missed is the ECO revision's setup at 12.5 ns, +0.064 ns
against +0.100 ns in both modes. The path is the ``scan_out[7]`` budget
from ``u_grouper.u_mean.u_divider.quotient[17]_reg``, the last flop of
chain 7, to the north pin field; its slack is the same at 13.0208 ns
(+0.058 ns in the base) because it does not depend on the ``clk_dfs``
period, and the ECO's sizing changed it by 6 ps. The register-to-register
paths have +0.153 ns. Shortening that path would take a change of chain 7's
last flop or a buffer on its route, neither of which the ECO rounds make.

The SRAM input slews at the slow corner reach 0.766 ns (``csb1`` of the
second burst memory), against 0.991 ns (``web0`` of the lane 1 fit window)
in release-2; no step of the flow was changed for them.

``signoff run --release`` then ran on both configurations in the same
checkout, each with its own ``--out`` and 6 threads, beside each other:
``SIGNOFF PASS petrolia_dfs: 30 passed`` and ``SIGNOFF PASS
petrolia_dfs_eco: 31 passed``, with the lock and record checks passing
(21 of 21 record items each).
