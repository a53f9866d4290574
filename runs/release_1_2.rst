Release 1.2 build
=================

Run release-5 built both revisions from a clean checkout of commit
``1c432c8`` with an empty build folder, by ``make -j3 signoff eco-report
SIGNOFF_ARGS=--record`` (8 threads, 4 in the ECO sessions), with
``signoff/pending`` empty. It is release 1.2's build.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis to the base revision's GDS
     - 1 h 36 min
   * - ECO rounds, hand-off views of both revisions
     - 56 min (the repeat build beside it)
   * - Sign-off and own checks of the base revision
     - 34 min for the sign-off, 11 min for the own checks
   * - Sign-off and own checks of the ECO revision
     - 39 min for the sign-off, 15 min for the own checks

.. figure:: images/release5_eco_routed.png

   The routed ECO revision of run release-5 (``flow/image.py``, fill left
   out).

Results
-------

The base revision passed all 29 checks of its sign-off and every own check
(macro power, pin order, hand-off SDC, port bindings, SRAM pins, four-state
reset, scan flush, feed points and floorplan). The ECO revision passed all
30 checks of its sign-off, the frozen check among them (no change to the
logic, pins, pin order or outline), and every own check (macro power, pin
order, hand-off SDC, port bindings, SRAM pins, four-state reset and scan
flush). Setup at 12.5 ns is +0.062 ns, hold +0.051 ns at ff, and power
113.94 mW on the workload at tt.

.. list-table::
   :header-rows: 1

   * - Figure (base revision, extracted, ss unless said)
     - Release 1.1 (release-3, ``b1400ad``)
     - release-4 (``1956cc7``)
     - Release 1.2 (release-5, ``1c432c8``)
   * - Worst switching SRAM input slew, address and data
     - 0.663 ns
     - 0.094 ns
     - 0.096 ns
   * - Worst SRAM clock pin slew
     - 0.221 ns
     - 0.090 ns
     - 0.071 ns
   * - Worst setup into an SRAM at 13.0208 ns, ss / tt / ff
     - +0.539 / +6.439 / +8.760 ns
     - +0.416 / +6.386 / +8.707 ns
     - +0.407 / +6.314 / +8.653 ns
   * - Worst hold into an SRAM, ss / tt / ff
     - +0.604 / +0.263 / +0.164 ns
     - +0.745 / +0.363 / +0.228 ns
     - +0.902 / +0.428 / +0.264 ns
   * - Worst setup from an SRAM output, ss / tt / ff
     - +3.274 / +4.449 / +4.888 ns
     - +3.300 / +4.379 / +4.820 ns
     - +3.337 / +4.442 / +4.859 ns
   * - Worst hold from an SRAM output, ss / tt / ff
     - +6.453 / +6.594 / +6.665 ns
     - +6.478 / +6.599 / +6.672 ns
     - +6.598 / +6.656 / +6.710 ns
   * - ``clk_dfs`` register arrivals
     - 2.972 to 3.838 ns (0.866), mean 3.436 ns
     - 2.928 to 3.904 ns (0.977), mean 3.478 ns
     - 2.828 to 3.777 ns (0.950), mean 3.381 ns
   * - ``clkbuf`` and hold delay cells
     - 791 and 287
     - 764 and 340
     - 792 and 281
   * - SRAM clock pins against the planned lead of -0.3 ns
     - -0.403 to -0.233 ns
     - -0.399 to +0.206 ns
     - -0.442 to -0.134 ns
   * - Setup at 13.0208 ns, worst path
     - +0.058 ns (``scan_out[7]`` under the crossing bound)
     - +0.126 ns
     - +0.407 ns (an address pin of the third record memory)
   * - Setup at 13.0208 ns, register to register
     - +0.512 ns
     - not recorded
     - +0.576 ns
   * - Hold, ss / tt / ff
     - +0.185 / +0.087 / +0.037 ns
     - +0.034 ns (worst)
     - +0.288 / +0.087 / +0.051 ns
   * - Setup at 12.5 ns before the ECO rounds, functional mode
     - -0.008 ns
     - -0.395 ns, 8 endpoints
     - -0.114 ns, 1 endpoint
   * - Power on the workload at tt, clock network
     - 110.81 mW, 13.67 mW
     - 110.62 mW
     - 110.85 mW, 13.70 mW

The clock goals report at the end of ``make signoff``:

.. code-block:: text

   revision  figure                                                    value      1.0.1  goal
   base      clk_dfs arrival mean at ss (ns)                           3.381      4.269  met
   base      clkbuf cells                                                792       3206  met
   base      hold delay cells (dlygate)                                  281       1939  met
   base      clock network power at tt (mW)                           13.702     17.073  met
   base      total power at tt (mW)                                  110.853    114.665  met
   eco       clkbuf cells                                                792       3204  met
   eco       hold delay cells (dlygate)                                  281       1927  met
   eco       clock network power at tt (mW)                           14.255     17.763  met
   eco       total power at tt (mW)                                  113.939    117.904  met
   eco       setup slack at 12.5 ns, func (ns)                         0.062      0.030  MISSED
   eco       setup slack at 12.5 ns, shift (ns)                       21.827      0.097  met
   base      clk_dfs arrival spread at ss (ns)                         0.950      2.779  met
   base      SRAM clock pin furthest from -0.300 ns, slow (ns)        -0.134             MISSED
   base      SRAM clock pin furthest from -0.168 ns, typical (ns)     -0.069             met
   base      SRAM clock pin furthest from -0.110 ns, fast (ns)        -0.045             met
   clock goals: 2 of 16 missed
   signoff.sh: 20 passed, 0 failed

(The report's setup goal is release 1.0.1's figure; release 1.1's goal is
+0.100 ns.) ``signoff run --release`` was not run on this checkout.

The SRAM clock pin of ``u_scorer.g_memory[0]``'s ``clk0`` leads the
register mean by only 0.134 ns at ss, 0.166 ns short of the plan against a
tolerance of 0.15 ns. The tree stage's balance left it at -0.161 ns after
its four rounds (the other pins at -0.337 to -0.196 ns), and routing moved
it 0.027 ns later. Its hold and setup still pass with room (SRAM figures
above), but release 1.1's goal for the lead is missed at this pin.

ECO rounds
----------

The frozen base revision has one failing endpoint at 12.5 ns (-0.114 ns at
ss), against eight in release-4 (-0.395 ns). Round 1 changed nothing.
Round 2 sized 48 cells, two scan flops among them, and added 8, and ends
at +0.062 ns. The base flow had sized 34 scan flops from global route on. The 56 changes
are 0.06% of the 86,377 frozen standard cells.

.. code-block:: text

   mode   corner   setup WNS setup TNS  fails  hold WNS  hold TNS  fails
   func   slow         0.062     0.000      0     0.291     0.000      0
   func   typical      4.181     0.000      0     0.089     0.000      0
   func   fast         4.599     0.000      0     0.051     0.000      0
   shift  slow        21.827     0.000      0     0.291     0.000      0
   shift  typical     22.931     0.000      0     0.089     0.000      0
   shift  fast        23.349     0.000      0     0.051     0.000      0

The worst path after round 2 runs from
``u_lane1.u_cordic.g_stage[0].x_start[1]_reg`` (a ``sdfxtp_4``, sized in
the base flow) through 20 cells of the stage's adder to
``u_lane1.u_cordic.g_stage[1].v_start[17]_reg``: 10.5 ns from the flop's output
with 15 of the 20 cells at size 4 (the eight ``maj3`` cells of the carry
among them), and
its launch clock 0.366 ns later than its capture clock. The round's sizing
stopped there, so release 1.1's ECO setup goal (+0.100 ns) is missed by
0.038 ns.

Repeatability
-------------

Run repeat-2 built the base revision a second time from the same inputs,
at 8 threads, in the development folder of trial-20 with commit
``1c432c8`` checked out (``make build/petrolia_dfs/final.odb``; the changed
settings file made every stage run again, synthesis included). It ran beside
release-5's ECO rounds and sign-off. Its databases against release-5's:

.. list-table::
   :header-rows: 1

   * - Result
     - repeat-2 against release-5
   * - ``1_synth.v``, ``2_scan.odb``, ``3_floorplan.odb``, ``4_pdn.odb``
     - equal byte for byte
   * - ``5_place.odb``
     - differs in one cell's orientation (``u_scorer.new_width[5]_reg``, FN against N), 3 bytes
   * - ``6_1_cts.odb``, ``6_cts.odb``, ``7_groute.odb``, ``8_route.odb``
     - equal byte for byte
   * - ``8_1_repair.odb``, ``8_2_repair.odb``, ``8_repair.odb``, ``final.odb``, ``final.def``, ``final.v``, the routed clock table
     - equal byte for byte

The placement difference is the mirroring tie already seen in release
1.0.1's flow (a hash map keyed by net addresses and an unstable sort in
``optimize_mirroring``). The clock tree stage mirrors again, and every
later database is equal. The GDS was not streamed in repeat-2, and the
ECO rounds were not run twice.
