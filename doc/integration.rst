Petrolia-DFS integration notes
==============================

Petrolia-DFS is a hard block for the access point's chip: one flat sky130hd
layout with seven SRAM macros, a sample clock ``clk_dfs`` and a register
clock ``clk_reg``. Two revisions are delivered from one netlist function.
The base revision runs ``clk_dfs`` at 13.0208 ns (76.8 MHz). The ECO
revision runs it at 12.5 ns (80 MHz) after timing ECO rounds on the frozen
routed database, with the same outline, pins and pin order.

This page gives what you need to place, power, time and test the block at
the chip level. The ports and registers themselves are described in
Petrolia-DFS interface. The figures come from run release-1, which built
and signed off both revisions of release 1.0 from a clean checkout of commit
``3656600``. Its databases equal those of the earlier runs trial-13 (base)
and eco-13 (ECO).
Where only one figure is given, it holds for both.
Figures that rest on the SRAMs' typical-only views are marked as estimates.

Hand-off views
--------------

``make handoff`` writes the base revision's views to
``build/petrolia_dfs/handoff``, and ``make handoff-eco`` writes the ECO
revision's to ``build/petrolia_dfs_eco/handoff``. Both contain the same set
of files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``petrolia_dfs.lef``
     - Abstract with pins and bloated obstructions on met1 to met5
   * - ``final.gds``
     - Layout, SRAM and standard-cell layouts included
   * - ``final.v``
     - Routed netlist, without fill and tap cells
   * - ``petrolia_dfs_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model of functional mode at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C, each written in its own session
   * - ``petrolia_dfs_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics extracted with the kit's maximum, nominal and minimum rules
   * - ``petrolia_dfs_func.sdc``, ``petrolia_dfs_shift.sdc``
     - The block's constraints for each mode, read with the clock tree built and clocks propagated
   * - ``constraints/``
     - The constraint files as written, which the two mode files read
   * - ``pin_order.csv``
     - Every signal pin with its edge, layer and position

The timing models are written without the outside driver, load and clock
source latency, so that your level supplies them.

Outline and pins
----------------

The die is 2,861.52 x 1,788.45 um, with the long side east to west. The core
is 2,840.96 x 1,765.28 um, with its lower left corner at (10.12, 10.88) um.
Signal pins are on the west, north and east edges. None are on the south
edge, and no pin is placed beside a macro. The table lists the pins of each
edge in order, west and east edges from north to south and the north edge
from west to east. Positions are the pin centers along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins in order
     - Span (um)
   * - West
     - met3
     - ``seg0_valid``, ``seg0_i[11:0]``, ``seg0_q[11:0]``
     - y 1,320.90 to 920.38
   * - West
     - met3
     - ``clk_dfs``
     - y 892.50
   * - West
     - met3
     - ``seg1_q[0:11]``, ``seg1_i[0:11]``, ``seg1_valid``
     - y 863.94 to 464.10
   * - North
     - met2
     - ``scan_in[0:7]``, ``scan_en``, ``scan_mode``
     - x 539.81 to 618.93
   * - North
     - met2
     - ``reg_wdata[31:0]``, ``reg_addr[7:0]``, ``reg_write``, ``reg_req``
     - x 627.67 to 987.85
   * - North
     - met2
     - ``rst_reg_n``, ``clk_reg``, ``rst_dfs_n``
     - x 997.05 to 1,014.53
   * - North
     - met2
     - ``reg_ack``, ``reg_rdata[31:0]``, ``scan_out[0:7]``
     - x 1,023.27 to 1,374.71
   * - East
     - met3
     - ``evt_pulse0_valid``, ``_slope[15:0]``, ``_freq[15:0]``, ``_width[15:0]``, ``_cut``, ``_cont``, ``_short``
     - y 1,307.30 to 1,027.82
   * - East
     - met3
     - ``evt_detect``, ``evt_detect_lane``, ``evt_detect_count[7:0]``
     - y 925.14 to 840.14
   * - East
     - met3
     - ``evt_pulse1_short``, ``_cont``, ``_cut``, ``_width[0:15]``, ``_freq[0:15]``, ``_slope[0:15]``, ``_valid``
     - y 737.46 to 457.98

The pin order is checked on every final layout by ``scripts/pin_order.py``,
which also writes ``pin_order.csv``.

Clocks
------

Both clock ports enter buffered trees that were built inside the block. The
insertion delay is the mean clock arrival at the block's registers, measured
from the pin with extracted parasitics (release-1, base revision).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - ss
     - tt
     - ff
   * - ``clk_dfs``
     - 13.0208 ns base, 12.5 ns ECO
     - 4.280 ns
     - 2.406 ns
     - 1.588 ns
   * - ``clk_reg``
     - 20 ns
     - 2.069 ns
     - 1.137 ns
     - 0.759 ns

The two clocks are asynchronous. Every path between them is bounded to
12.5 ns, and the block handles the crossing itself. In scan shift mode both
clock ports run at 50 ns. At the slow corner the ``clk_dfs`` registers are
clocked from 3.523 to 6.315 ns after the pin, the clock-gated domains the
latest, and the registers on port paths lie within 0.490 ns of the mean
arrival (``clk_reg``: 0.197 ns).

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain. They are timed against ``clk_reg`` at the
pins. Each must be held low for at least 4 ``clk_reg`` cycles (80 ns), alone
or together. The effect of each reset is given in Petrolia-DFS interface,
section Resets.

Port budgets
------------

Each budget is the delay that your level may take outside the block. It
counts from the mean clock arrival at the block's registers, not from the
clock pin, so you must add the insertion delay above when you time the
block's ports against your own clock tree.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside delay, max
     - Outside delay, min
   * - ``seg0_*``, ``seg1_*``
     - west
     - ``clk_dfs``
     - 5.0 ns (input)
     - 0 ns
   * - ``evt_*``
     - east
     - ``clk_dfs``
     - 5.6 ns (output)
     - 0 ns
   * - ``reg_*``, ``rst_*``, ``scan_*``
     - north
     - ``clk_reg``
     - 9.0 ns (input and output)
     - 0 ns

Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs load 15 fF in
the block's analysis. The setup uncertainty is 0.38 ns and the hold
uncertainty 50 ps on every clock. The constraints take the reference pin of
each budget from ``at_mean_arrival``, a procedure of the sign-off tool's
SDC helper (``/opt/signoff/sdc.tcl``), so your timer must be able to source
that file.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the
SRAMs' ``vccd1`` and ``vssd1``. The grid has met1 rails of 0.48 um, met4
straps of 1.6 um at a pitch of 27.14 um and met5 straps of 3.2 um at a pitch
of 27.2 um. met5 crosses the macros and joins their met4 supply pins. The
power pins are the ends of the met5 straps on the east and west edges, 128
for ``VDD`` and 130 for ``VSS``, and your grid must join them there. These
are the feed points of the block's IR-drop analysis.

.. list-table::
   :header-rows: 1

   * - Figure (release-1, base revision, typical corner)
     - Value
   * - Power on the sustained workload
     - 114.7 mW (estimate)
   * - Power of the seven SRAMs, included above
     - 59.6 mW (estimate)
   * - Static IR drop, worst rail
     - 3.87 mV, 0.215% of the supply (estimate)

The ECO revision draws 117.9 mW on the same workload, 60.6 mW of it in the
SRAMs, with a worst static drop of 3.95 mV (0.220%), all estimates. Its
clock insertion delays and port-register spread are those of the base
revision within 1 ps.

The IR-drop analysis adds 5 mW to each SRAM macro on top of its Liberty
power. The macro figures used are these:

.. list-table::
   :header-rows: 1

   * - Macro
     - Cell
     - Base, Liberty (mW)
     - Base, analysis (mW)
     - ECO, Liberty (mW)
     - ECO, analysis (mW)
   * - ``u_lane0.u_fit.u_window.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2.961
     - 7.961
     - 3.084
     - 8.084
   * - ``u_lane1.u_fit.u_window.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2.963
     - 7.963
     - 3.086
     - 8.086
   * - ``u_scorer.g_memory[0].u_memory.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2.956
     - 7.956
     - 3.078
     - 8.078
   * - ``u_scorer.g_memory[1].u_memory.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2.956
     - 7.956
     - 3.078
     - 8.078
   * - ``u_writer.g_memory[0].u_memory.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 4.260
     - 9.260
     - 4.436
     - 9.436
   * - ``u_writer.g_memory[1].u_memory.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 4.260
     - 9.260
     - 4.436
     - 9.436
   * - ``u_writer.g_memory[2].u_memory.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 4.260
     - 9.260
     - 4.436
     - 9.436

Note that your own IR-drop budget and the block's 3% add, since the drops of
the two levels are in series.

Scan
----

The block has eight scan chains, stitched by location after placement. No
chain mixes clock domains, and synchronizer flops are not scanned.

.. list-table::
   :header-rows: 1

   * - Chain
     - In
     - Out
     - Clock
     - Flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk_reg``
     - 77
   * - 1, 4
     - ``scan_in[1]``, ``[4]``
     - ``scan_out[1]``, ``[4]``
     - ``clk_dfs``
     - 1,060 each
   * - 2, 3, 5, 6, 7
     - ``scan_in[2]``, ``[3]``, ``[5]``, ``[6]``, ``[7]``
     - ``scan_out[2]``, ``[3]``, ``[5]``, ``[6]``, ``[7]``
     - ``clk_dfs``
     - 1,061 each

To shift, hold ``scan_mode`` and ``scan_en`` high and pulse both clocks at a
period of 50 ns or longer. ``scan_mode`` holds the synchronized resets
inactive, and ``scan_en`` selects the scan input of every flop and enables
every clock gate. A chain is flushed after 1,061 cycles. For capture, lower
``scan_en`` and keep ``scan_mode`` high. In functional operation both must be
held low. Every chain was flushed in simulation of the final netlist of
each revision in release-1.

Figures that rest on the SRAMs' typical view
--------------------------------------------

The SRAM macros have only a typical Liberty view, which the block's
analysis reads at every corner with a 10% derate. The following figures are
therefore estimates:

- every slack and timing-model arc on a path that starts or ends at an SRAM
  pin, at the slow and fast corners in particular;
- the SRAMs' share of the power and the power of the workload;
- the static IR drop, which uses that power.

Open items
----------

- The timing models cover functional mode only. Scan shift is timed with
  ``petrolia_dfs_shift.sdc`` on the netlist and parasitics.
- The SRAM clock pins are clocked from 0.551 ns before to 0.553 ns after the
  register mean at the slow corner, not at one planned offset. Every path into
  and out of them meets timing in the block's analysis.
