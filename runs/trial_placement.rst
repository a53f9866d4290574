Trial placement
===============

trial-3 was the first placement of the full design on the planned
floorplan: die 2,861.08 x 1,788.18 um (1.6:1), 45.1% utilization at
floorplan, the macros in their planned rows and orientations, and eight
scan chains stitched by location. Placed WNS at 12.5 ns was -0.591 ns, which
met the trial's bar of -0.63 ns, and -0.070 ns at 13.0208 ns.

``signoff run --early`` failed it on taps:

.. code-block:: text

   FAIL  placement    0 of 2 items passed, 93 s
           fail tapped_rows: 4.3622 % (at most 2), of the rows lie over 15 um from a tap, as a row at (10.12, 10.88)
           fail taps: 1 cells lie over 15 um from a tap: u_writer.g_memory[2].u_memory.g1 at (1748.69, 40.8)

The floorplan had removed the taps that fell inside the hard channels along
the macros' outer faces, because the legalizer flagged them, but the rows
under the channels stayed. Those rows counted as untapped, and a tie cell of
PR2's unused port was legalized into one of them. The fix cuts every row
under a hard channel before the taps are inserted (680 rows), so no row and
no cell is left without a tap.

The same run showed three record-memory clock pins unclocked, because the
wrapper tied the unused read port's clock low. The wrapper now keeps that
pin on ``clk`` with the port deselected.

trial-4 is the result. ``signoff run --early`` passes lock, constrained,
exceptions, sdc and placement, and the floorplan and scan check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-3
     - trial-4
   * - WNS at 12.5 ns
     - -0.591 ns
     - -0.212 ns
   * - TNS at 12.5 ns
     - -3.08 ns
     - -1.25 ns
   * - WNS at 13.0208 ns
     - -0.070 ns
     - +0.020 ns
   * - Early tap check
     - fail (4.36% of rows)
     - pass

The worst path of trial-4 runs from the lag register of lane 1's CORDIC
output into the frequency multiplier. Of its 11.8 ns, 3.5 ns are a serial
chain of ten ``load_slew`` buffers that ``repair_design`` built on the lag's
high-fanout net:

.. code-block:: text

   Startpoint: u_lane1.u_cordic.out_lag[2]_reg
   Endpoint: u_lane1.u_frequency.partial_low[21]_reg
        0.691    0.691 ^ u_lane1.u_cordic.out_lag[2]_reg/Q (sky130_fd_sc_hd__sdfxtp_1)
        0.281    0.972 ^ load_slew3057/X (sky130_fd_sc_hd__buf_6)
        ...
        0.362    4.193 ^ load_slew3047/X (sky130_fd_sc_hd__buf_4)
        ...
                11.840   data arrival time
                -0.212   slack (VIOLATED)

The reset tree has the same shape: ``u_reset_dfs`` drives its loads through
18 ``buf_16`` in series, which still leaves 4.6 ns of recovery slack. The next
run should build these nets as buffer trees, and the lag can be registered
as the reciprocal value beside each sample to remove the fanout from the
frequency stage. Neither has been tried yet.

trial-7 reran the flow after synthesis stopped splitting the port buses.
The synthesized netlist and the netlist written from the database had lost
the RTL's bus ports, so ``signoff run --only gatesim`` could not build:

.. code-block:: text

   ERROR gatesim      0 of 2 items passed, 14 s
           error synth/build: the synth netlist lacks the RTL's ports seg0_i, seg0_q, seg1_i, seg1_q, evt_pulse0_slope and 11 more

With the buses kept, gatesim passes all twelve runs on the synthesized and
the placed netlist from every start (24 of 24 items, 141 s on 8 cores), and
size, structure, crossings and equivalence pass on the placed netlist. The
placement itself moved a little: WNS at 12.5 ns is -0.134 ns (TNS -0.87 ns)
and +0.074 ns at 13.0208 ns. The die is 2,861.52 x 1,788.45 um at 45.1%.

.. image:: images/trial_place.png
   :width: 600

The picture shows trial-7 placed: lane 0 in the upper half and lane 1 in
the lower half of the band, west to east, and the shared units toward the
record and burst memories. Hatched areas are the hard channels and the
soft channels between macros.
