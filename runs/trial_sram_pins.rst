SRAM inputs driven from beside their pins
=========================================

Release 1.1 drove every SRAM input from wherever its logic stood. At the slow
corner its inputs saw up to 0.766 ns (``csb1``), its address and data pins
0.63 to 0.66 ns, and its clock pins 0.22 ns, against tables that end at
0.04 ns. About half of the pins face the core's edge, across a 25 um channel
under a hard placement blockage with no rows, so no cell could stand near
them, and their drivers stood 400 to 500 um away. Run trial-18 built the base
revision in stages, in a development build at 8 threads, until the pin cells
were placed and legal. Each attempt below was stopped at the stage named and
started again from the stage that changed.

Design
------

The floorplan keeps rows in the channel where macro inputs face it, the
pockets, and the placement stage puts a cell beside every SRAM input before
global placement: a ``buf_4`` for a switching data or control input, a
``clkbuf_16`` for a clock pin and a tie cell of its own for a constant pin.
The cells are found by query, from the macros' input pins, and placed on the
free sites nearest to each pin with a site clear on either side.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stopped at
     - Cause
     - Change
   * - Pockets 14 um deep beside the pins, under the hard blockage
     - power grid
     - Along the north and south faces, the met4 straps in the channel are cut at the macros' halo, and only one of the two supplies has a met5 strap there, so the rails of a short pocket connect to nothing (PSM-0069 on VDD).
     - North and south pockets run the channel's length, so their rails join the core's rails at its end. West and east pockets fill the channel's width, which holds a met4 strap.
   * - Rows under the hard blockage
     - placement, first legalization
     - Global placement leaves cells over the macros, as it did in release 1.1, and the legalizer starts from the nearest row. That is now a pocket, under the blockage, with no legal site within its reach (48 cells failed).
     - Each legalization first moves a cell that stands on a macro or in a channel to the nearest row of the core.
   * - The same
     - placement, check
     - The legalizer's check fails every fixed cell that stands under a hard blockage: the taps of the pockets and 93 pin buffers.
     - The pockets leave the hard blockage and stand under soft ones.
   * - Soft pockets
     - placement, floorplan check
     - Two repair buffers were legalized into the end of a north pocket, next to the crowded mouth of the channel.
     - Each legalization puts a hard blockage over every pocket and takes it off again.
   * - Pocket fill
     - global route, antenna repair
     - A first attempt filled the pockets with fixed fill cells instead, which left the antenna repair no site for its diodes beside the pin cells (DPL-0036).
     - The temporary blockages above, and no fill until the final stage.
   * - Tie cells made after the timing views were read
     - placement, constraint check
     - The timer gave the new tie cells no constant, and their 86 SRAM pins were reported as unconstrained endpoints.
     - The pin cells are made before the timing views are read.
   * - Tie cells fixed in the core's rows
     - placement, check
     - Seven tie cells lost the one-site padding that tie cells need, since the legalizer keeps the padding only of the cells it moves.
     - A tie cell in the core's rows is left to the legalizer after global placement.
   * - Pin cells that may not be touched
     - placement, repair
     - A buffer that may not be touched stops the repair from buffering the long net in front of it (RSZ-3006). The clock tree stage may not disconnect such a clock buffer (ODB-0370), and global connection skips its supply pins.
     - Only the tie cells may not be touched, with their supplies connected when they are made. The nets to the pins are kept from the repairs and released at global route for the antenna repair, which failed on them otherwise (ODB-0373).

Result at placement
-------------------

Judged on the placed database with placement parasitics, clocks still ideal
(``clk_dfs`` at 12.5 ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-3)
     - trial-18
   * - Switching SRAM data and control inputs over 0.15 ns at ss
     - 298 of 299
     - 0 of 299
   * - Farthest pin cell from its pin
     - 741 um
     - 9.2 um
   * - Worst setup into an SRAM input at ss
     - +0.176 ns
     - +0.148 ns
   * - Worst hold into an SRAM input
     - +0.249 ns
     - +0.314 ns
   * - Worst setup of the design at ss
     - -0.01 ns
     - -0.11 ns

The clock pins are judged after the clock tree, and the figures of the whole
flow are in the record of release 1.2's build.
