Shared code and the SRAM pin limit (mend-1)
===========================================

Four pieces of the flow kept their own copies of code that the flow holds
elsewhere, and the ECO's sizing could turn data buffers into ``clkbuf``
cells. The routed repair now splits a slow clock leaf with ``split_pins``,
``located``, ``centre`` and ``move_pins``. The clock table has a header
that ``scripts/clock_goals.py`` reads by column name. The hand-off scripts
share ``scripts/handoff_sta.py``, and ``eco/steps.tcl`` bars ``clkbuf``
cells. ``scripts/sram_pins.py`` also gained a slew limit on the switching
SRAM inputs and a record of the SRAM path slacks.

Run mend-1 checked each change on release-3's build (commit ``b1400ad``),
without building anything. Every OpenROAD session used 4 threads.

Leaf split of the routed repair
-------------------------------

One session read release-3's ``8_route.odb``, took the old ``split_sinks``,
``centre_of`` and halving block from the old script's text and the new
grouping line from the new one, and ran both on the sinks of every clock
net driven by a buffer:

.. list-table::
   :header-rows: 1

   * - Span (um)
     - Nets
     - Groups
     - Nets grouped differently
     - Start points 1 DBU apart
   * - 300 (the flow's)
     - 938
     - 1,630
     - 0
     - 476
   * - 150
     - 938
     - 1,785
     - 0
     - 467
   * - 60
     - 938
     - 2,759
     - 0
     - 440
   * - 20
     - 938
     - 5,236
     - 0
     - 275

The groups are the same. The start points are not, because ``centre``
rounds where ``centre_of`` truncated, and 3 of the 16 start points of
release-3's eight split leaves moved by 1 DBU. Two further sessions
therefore split those eight leaves, resized the pass's three drivers and
legalized as the repair does, one with the old code and one with the new.
All 19 changed cells came out at the same place and orientation in both,
and equal to release-3's ``8_1_repair_unrouted.odb``. The whole routed
repair was not run again.

Clock table
-----------

The new ``flow/clock_check.tcl`` ran on release-3's ``8_repair.odb`` at the
three corners. Its table holds the same 125 figures as release-3's text
table, row for row, and ``scripts/clock_goals.py`` on it prints the same
goals table as the old script on release-3 (2 of 16 missed), apart from the
path in its first line.

Hand-off scripts
----------------

``scripts/handoff_sdc.py`` and ``scripts/sram_pins.py`` on the shared
module gave the same tables and output as before on release-3's base and
ECO hand-off folders (handoff_sdc: 78 port-group slacks and 3,167
endpoints, PASS).

ECO sizing
----------

Round 2's sizing and hold repair ran on release-3's round 1 database, once
with the old steps and once with the new. Both resized the same 40 cells
as release-3's round 2, with the same estimated slack of +0.058 ns at ss,
and neither changed a cell on a clock net. Three masters differ:

.. list-table::
   :header-rows: 1

   * - Cell
     - Before
     - Old steps (release-3)
     - New steps
   * - ``rebuffer7234``
     - ``buf_1``
     - ``clkbuf_2``
     - ``buf_2``
   * - ``wire7431``
     - ``buf_2``
     - ``clkbuf_4``
     - ``buf_4``
   * - ``wire7491``
     - ``buf_1``
     - ``clkbuf_2``
     - ``buf_2``

The rounds were not routed, so the routed timing of the new ECO revision
was not measured.

SRAM pins
---------

On release-3's hand-off folders the slew and load rows are unchanged, and
the new limit fails in both revisions:

.. code-block:: text

   sram_pins: func slow: 92 constant SRAM inputs left out of the slew limit
   func  slow  addr0  switching  59  0.6628  ns  u_writer.g_memory[0].u_memory.u_macro/addr0[7]  58
   func  slow  din0   switching  212 0.6272  ns  u_lane1.u_fit.u_window.u_macro/din0[23]        211
   sram_pins: FAIL: 598 switching SRAM inputs over 0.15 ns at the slow corner (func 299, shift 299)

The miss stands in ``signoff/pending``. The integration notes give the
limit and the SRAM path slacks of both revisions (section Figures that rest
on the SRAMs' views).

Left open
---------

``flow/clock_check.tcl`` is an input of the clock tree and repair stamps,
and ``flow/repair_routed.tcl`` of the repair stamp, so the next ``make``
runs the base flow again from the clock tree stage. The results should be
release-3's, but that was not shown by a build. In another database the
rounding of ``centre`` can start a split buffer 1 DBU away from where the
old code put it. On release-3's routed database one such start point (of
``clk_dfs_branch_3_28_net``, which the repair does not split) lies on the
boundary between two rows and could be legalized into the other one.
