Constraints that time what the specification says
==================================================

Run constraints-1 read release 1.1's constraints with release-3's base
revision in stock ``sta``: the hand-off netlist, the extracted SPEF of each
corner and the SRAMs' typical Liberty. No flow stage was run. It covers rows
K1 to K7 of the design review.

Cause
-----

The crossing bounds sat in the constraint file that both modes read, and
ended at a clock. A ``scan_out`` port is timed against ``clk_reg``, so the
path from the last flop of each ``clk_dfs`` chain to its pin matched them. In
OpenSTA an exception given ``-from`` instances and ``-to`` a clock ranks above
one given ``-to`` pins alone, so functional mode's 20 ns ``scan_out`` bound
never applied, and the hold exception removed the check at those pins in shift
mode. The worst path of both release 1.1 revisions was this one:

.. code-block:: text

   == scan_out max   (release-3 base, functional mode, ss)
     12.50   12.50   max_delay
     -9.00    3.50   output external delay
              3.50   data required time
              0.06   slack (MET)

Fix
---

The crossing bounds are now in functional mode only. They end at the
registers and clock gate enables of the receiving clock. Shift mode times the
two in-phase clocks with no exception and holds ``scan_en`` no longer. The
reset ports' bound into ``clk_dfs`` counts from the ``clk_reg`` edge (21.5
ns), and the SRAMs' 10% derate reaches their setup and hold times.

``scripts/port_bindings.py`` reads a revision's hand-off views in both modes
at every corner. It reports each port group's worst path and the constraint
that binds it, checks every ``scan_out`` pin for a setup and a hold check in
shift mode, and counts the paths between the clocks by what binds them. It
fails where a path is bound other than the specification's timing plan says.
On release-3's hand-off it fails with 66 faults, among them:

.. code-block:: text

   port_bindings: func slow scan_out max path_delay 12.50 0.058
   port_bindings: shift slow scan_en max - - -
   port_bindings: FAIL: func slow scan_out max: bound by a path delay of 12.50 ns, expected 20.00
   port_bindings: FAIL: func slow rst_in max: bound by a path delay of 12.50 ns, expected 21.50
   port_bindings: FAIL: shift slow scan_out max: worst path ends in path_delay, expected output_delay
   port_bindings: FAIL: shift fast scan_out[7] min: no output check (-)
   port_bindings: FAIL: shift slow clk_reg>clk_dfs: 325 paths between the clocks bound by a path delay

With the crossing bounds ending at the registers alone, 19 ``clk_dfs`` clock
gate enables driven from ``clk_reg`` registers lost their bound and were
timed as synchronous paths, 4.9 ns short at the slow corner (row K2). With
their enables among the ends, every path between the clocks at the slow
corner ends in a path delay on release-3's layout: 332 from ``clk_reg`` to
``clk_dfs`` and 41 the other way.

Shift mode now checks hold between the clocks. On release-3's layout nine
synchronizer inputs and the ``clk_dfs`` reset synchronizer fail it at the fast
corner, by up to 0.197 ns and 0.54 ns. Release 1.2's shift-hold stage
repairs them, and its sign-off gives the result.

Not checked
-----------

The reviewer's cases were shown on the base revision only, and at the slow
and fast corners. One further case was suspected and not shown: the
integration notes give a mean ``clk_reg`` latency of 2.064 ns at ss, while
the reference register that ``at_mean_arrival`` picks in ``sta`` arrives at
2.668 ns. It is listed as open in the README.
