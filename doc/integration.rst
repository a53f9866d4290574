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
Petrolia-DFS interface. The figures come from run release-10, which built
and signed off both revisions of release 1.4 from a checkout of commit
``427c943``. Where only one figure is given, it holds for both revisions.
Figures that rest on the SRAMs' views are marked as estimates, for the
reasons given at the end of this page.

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
     - Abstract with the pins and one obstruction on each of li1 to met5 and the wells, which covers the die but for the 10.64 um along the south edge that the block leaves empty
   * - ``final.gds``
     - Layout, SRAM and standard-cell layouts included
   * - ``final.v``
     - Routed netlist, without fill and tap cells
   * - ``petrolia_dfs_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model of functional mode at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C, each written in its own session
   * - ``petrolia_dfs_shift_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model of scan shift mode at the same corners, each written in its own session
   * - ``petrolia_dfs_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics extracted with the kit's maximum, nominal and minimum rules
   * - ``petrolia_dfs_func_slow.sdc`` and the five others, one for each mode and corner
     - The block's constraints as plain SDC, with clocks propagated and each port budget's reference written as a number for this layout and corner
   * - ``pin_order.csv``
     - Every signal pin with its edge, layer and position

The timing models have ideal edges at their inputs and no outside load,
clock source latency or derate, so that your level supplies them. The
block's clock latency is inside the arcs and is also given as clock tree
paths. The ports' driving cells of the block's constraints are left out
when a model is written, because ``write_timing_model`` counts a port's
driving cell into every arc of that port. Release 1.3's functional models
were written with them, so their clock tree paths and every arc held the
driving cell's delay (39.6 ps at the clock port at the slow corner), which
your level then adds a second time (run record "Hand-off timing models
against flat timing"). Replace those models with those of release 1.3.1 or later.

``make signoff`` times every model in a stock ``sta`` as the one instance
of a top level under the hand-off SDC of its mode and corner, and compares
the worst setup and hold slack of each port group with flat timing of the
netlist and SPEF under the same SDC (``scripts/timing_models.py``). The
model's slack less the flat slack must lie within a range built from four
terms, taken at the slow corner:

- The model's setup and hold checks carry no derate, while flat timing
  derates the data delay D and the capture latency L inside the block by
  5%. At an input the model can therefore gain up to 0.05 (D + L), which
  the check takes from the model's own setup or hold value and its latest
  clock tree path.
- The model does not see the slew of your driver. With the constraints'
  ``buf_4`` this makes its clock up to 35 ps early (29.7 ps at the
  ``clkbuf_16`` root, 31.2 ps derated) and its input data up to 35 ps early
  (32.0 ps at ``seg0_valid``, 33.6 ps derated). Each term widens the range
  on the one side towards which it moves the slack.
- The lumped 15 fF output load is allowed 5 ps and the tables'
  interpolation 2 ps.
- Where ``set_max_delay -ignore_clock_latency`` bounds a port (the scan
  ports and the resets in functional mode), the latency cannot be taken
  out of a model's arcs. The model's slack then moves by one clock latency,
  up at inputs and down at outputs, and the range moves with it. For the
  resets, whose bound covers only part of their paths, the range spans
  both cases.

On release 1.3's databases (run models-2) the differences stay within
32 ps at the outputs and between +54 and +252 ps at the inputs, where the
derate term dominates, at every corner of both revisions. The ports under
a latency-ignoring bound are the exception, as expected: up to +3.5 ns at
the scan inputs, -3.4 ns at the scan outputs and +0.68 ns at the resets,
all at the slow corner in functional mode. Table and ranges are in the run
record "Hand-off timing models against flat timing". When you use a model, state the
functional 21.5 ns bound from ``rst_dfs_n`` and ``rst_reg_n`` to
``clk_dfs``, with its hold false path, yourself, since in the block it ends
at registers inside the block.

The SDC files need nothing but OpenSTA or another SDC timer, the netlist,
the kit's Liberty of their corner (the SRAMs' typical view at every corner)
and the SPEF of the same corner. Each is written by ``write_sdc`` from the
block's own constraints, so the register lists of the crossing exceptions
are spelled out and a functional-mode file is about 2.6 MB (a shift-mode
file about 80 kB). Read in a stock OpenSTA session
started outside the repository, they give the sign-off's worst slack at
every port-path endpoint within 1 ps, at every corner and in both modes of
both revisions. ``scripts/handoff_sdc.py`` makes that comparison in every
``make signoff``.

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
from the pin with extracted parasitics (release-10, base revision).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - ss
     - tt
     - ff
   * - ``clk_dfs``
     - 13.0208 ns base, 12.5 ns ECO
     - 3.358 ns
     - 1.882 ns
     - 1.238 ns
   * - ``clk_reg``
     - 20 ns
     - 2.322 ns
     - 1.281 ns
     - 0.843 ns

The two clocks are asynchronous. In functional mode every path between
their registers is bounded to 12.5 ns, and the block handles the crossing
itself. In scan shift mode both clock ports run at 50 ns in phase, and the
paths between them are timed as paths of one clock, hold included. At the
slow corner the ``clk_dfs`` registers are clocked from 2.925 to 3.735 ns
after the pin, and the registers on port paths lie within 0.369 ns of the
mean arrival (``clk_reg``: 0.130 ns). The ECO revision's insertion delays and
port-register spread are those of the base revision within 1 ps.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain. They are timed against ``clk_reg`` at the
pins. Each must be held low for at least 4 ``clk_reg`` cycles (80 ns), alone
or together. The effect of each reset is given in Petrolia-DFS interface,
section Resets.

Register settings
-----------------

After every ``clk_dfs`` reset, and before it enables the lanes, the driver
of either revision must write the registers of Petrolia-DFS interface,
section Register values by clock, with the values for its clock. Five of
them, ``CHIRP_WIDTH_MIN``, ``CHIRP_WIDTH_MAX``, ``BURST_GAP``,
``BURST_TIMEOUT`` and ``WIDTH_TOL``, have the same value at both clocks
(3,072, 8,192, 160,000, 168,192 and 128), which are also their reset
values. The others count cycles or samples, or
use a unit that follows the sample rate, and reset to values for 76.8 MHz,
so only the 80 MHz driver changes them (for example ``WINDOW`` 960,000,000
for the 12 s window). A ``clk_dfs`` reset turns the lane enables off and
sets ``DFS_RESET_SEEN`` in ``PORT_STATUS``, so the driver can tell when to
write them again.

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
uncertainty 50 ps on every clock.

In the hand-off SDC the budgets are written against the clock ports. The
clock arrival at a reference register next to the mean is added to each
input delay and taken from each output delay, late for ``-max`` and early
for ``-min``, and every file lists its reference registers and their
arrivals in its header. A file therefore holds only for the corner and
layout that it names. In functional mode the ``scan_out`` ports are the
exception. Their paths are bounded by ``set_max_delay -ignore_clock_latency``
(one ``clk_reg`` period, 20 ns), and on such a path the timer leaves the
reference's latency out of the required time, so their ``-max`` delay is
the bare 9.0 ns. In shift mode every ``scan_out`` port is timed like the
other north ports, setup and hold.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the
SRAMs' ``vccd1`` and ``vssd1``. The grid has met1 rails of 0.48 um, met4
straps of 1.6 um at a pitch of 27.14 um and met5 straps of 3.2 um at a pitch
of 27.2 um. met5 crosses the macros and joins their met4 supply pins. The
power pins are the ends of the met5 straps on the east and west edges, 128
for ``VDD`` and 130 for ``VSS``, and your grid must join them there. These
are the feed points of the block's IR-drop analysis.

Power figures are on the testbench's sustained workload
(``+test=workload``) at the typical corner, with each revision's own
``clk_dfs`` period. The activity comes from a simulation of the final
netlist without cell delays, so glitch power is left out. The sign-off's
power total also holds 5 mW for each SRAM macro, 35 mW for the seven, which
is what its IR-drop analysis assumes on top of the macros' Liberty power.
That assumption is not power that the workload draws, so the table gives it
apart from the standard cells and the SRAMs' Liberty power.

.. list-table::
   :header-rows: 1

   * - Figure (release-10, typical corner)
     - Base revision
     - ECO revision
   * - Standard cells, clock network
     - 12.95 mW
     - 13.48 mW
   * - Standard cells, registers and logic
     - 37.24 mW
     - 38.75 mW
   * - Standard cells, all
     - 50.19 mW
     - 52.23 mW
   * - SRAMs, Liberty power
     - 4.83 mW (estimate)
     - 5.02 mW (estimate)
   * - Block, standard cells and SRAM Liberty power
     - 55.03 mW (estimate)
     - 57.25 mW (estimate)
   * - Sign-off power total, with the 35 mW assumed for the IR-drop analysis
     - 90.03 mW (estimate)
     - 92.25 mW (estimate)
   * - Static IR drop, worst rail, with 5 mW assumed for each SRAM macro
     - 2.49 mV, 0.139% of the supply (estimate)
     - 2.52 mV, 0.140% (estimate)

The macros' Liberty charges internal power for every edge of a clock pin,
whether the port is selected or not. Each SRAM port's clock is therefore
gated by its accesses in the wrapper, and a macro's Liberty power follows
the accesses that the workload makes. The macro figures are these, without
and with the 5 mW that the IR-drop analysis assumes:

.. list-table::
   :header-rows: 1

   * - Macro
     - Cell
     - Base, Liberty (mW)
     - Base, with 5 mW assumed (mW)
     - ECO, Liberty (mW)
     - ECO, with 5 mW assumed (mW)
   * - ``u_lane0.u_fit.u_window.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2.354
     - 7.354
     - 2.448
     - 7.448
   * - ``u_lane1.u_fit.u_window.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2.356
     - 7.356
     - 2.450
     - 7.450
   * - ``u_scorer.g_memory[0].u_memory.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 0.016
     - 5.016
     - 0.016
     - 5.016
   * - ``u_scorer.g_memory[1].u_memory.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 0.016
     - 5.016
     - 0.016
     - 5.016
   * - ``u_writer.g_memory[0].u_memory.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 0.031
     - 5.031
     - 0.031
     - 5.031
   * - ``u_writer.g_memory[1].u_memory.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 0.031
     - 5.031
     - 0.031
     - 5.031
   * - ``u_writer.g_memory[2].u_memory.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 0.031
     - 5.031
     - 0.031
     - 5.031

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
   * - 1 to 6
     - ``scan_in[1]`` to ``[6]``
     - ``scan_out[1]`` to ``[6]``
     - ``clk_dfs``
     - 1,089 each
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk_dfs``
     - 1,090

To shift, hold ``scan_mode`` and ``scan_en`` high and pulse both clocks at a
period of 50 ns or longer. ``scan_mode`` holds the synchronized resets
inactive, and ``scan_en`` selects the scan input of every flop and enables
every clock gate, the gates of the SRAM clock pins included. A chain is
flushed after 1,090 cycles. For capture, lower ``scan_en`` and keep
``scan_mode`` high. In functional operation both must be held low. Every
chain was flushed in simulation of the final netlist of each revision in
release-10.

Figures that rest on the SRAMs' views
-------------------------------------

The SRAM macros have only a typical Liberty view (tt, 1.8 V, 25 C), which
the block's analysis reads at every corner with a 10% derate on their
delays and on their setup and hold times. The view's delay and constraint
tables are characterized for input and clock slews of 0.00125 to 0.04 ns
and for output loads of 1.7 to 27.6 fF.

Every SRAM input that switches is driven from a cell of its own beside the
pin (a ``buf_4``, or at a clock pin the port's clock gate). Every constant
input has a tie cell of its own, except the fit windows' write enables,
which a ``buf_4`` holds low. Each clock gate is a
``dfs_clock_gate``, mapped to ``sky130_fd_sc_hd__sdlclkp_4``, with
``scan_en`` as its test enable. It is enabled by the port's select or its
select of the cycle before. The gate of port 1 on a record or burst macro
is enabled instead by a register that follows each read of port 0, so that
the pin is clocked in the cycle that the read returns, with ``csb1`` held
high. The registers that capture read data are clocked only in the cycle
that a read returns.

The table gives the worst slew at each group of SRAM input pins, constant
pins included, on the extracted base revision of release 1.4 (run
release-10), with the number of pins beyond the tables' last point at each
corner. The ECO revision's slews are the same within 1 ps.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - ss (ns)
     - tt (ns)
     - ff (ns)
     - Over 0.04 ns at ss / tt / ff
   * - Address, port 0 (read and write) (``addr0``)
     - 59
     - 0.089
     - 0.054
     - 0.040
     - 59 / 59 / 0
   * - Address, port 1 (read) (``addr1``)
     - 59
     - 0.097
     - 0.059
     - 0.043
     - 16 / 16 / 6
   * - Write data (``din0``)
     - 224
     - 0.091
     - 0.055
     - 0.041
     - 212 / 212 / 1
   * - Write enable (``web0``)
     - 7
     - 0.099
     - 0.061
     - 0.045
     - 7 / 7 / 2
   * - Chip select, port 0 (``csb0``)
     - 7
     - 0.087
     - 0.052
     - 0.039
     - 7 / 7 / 0
   * - Chip select, port 1 (``csb1``)
     - 7
     - 0.080
     - 0.047
     - 0.034
     - 2 / 2 / 0
   * - Clock, port 0 (``clk0``)
     - 7
     - 0.115
     - 0.063
     - 0.044
     - 7 / 7 / 7
   * - Clock, port 1 (``clk1``)
     - 7
     - 0.114
     - 0.062
     - 0.043
     - 7 / 7 / 7

The write masks are constant and see no slew, and the write enable row's
0.099 ns at ss is at a constant pin of a fit window. The worst switching
inputs are the clock pins, which their gates drive with up to 0.115 ns at
ss (``clk0`` of the second fit window), 2.9 times the tables' last point,
and 0.063 ns at tt, 1.6 times. At ff 23 input pins lie beyond the tables,
by at most 0.005 ns. The SRAM outputs drive at most 24.9 fF, inside the
tables.

So the following figures are still read beyond the edge of the tables at
ss and tt, where the timer extends a table linearly, and at ss and ff also
from a view of another corner. They are estimates:

- every slack and timing-model arc on a path that starts or ends at an SRAM
  pin, at every corner;
- the SRAMs' Liberty power and every power figure that includes it;
- the static IR drop, which uses that power and the 5 mW a macro assumed.

The extrapolation is now over a slew range of 0.075 ns at ss beyond the
table (release 1.1: up to 0.73 ns), so the error that it carries is much
smaller, but its size is not known without views characterized for these
slews.

``make signoff`` writes these slews and loads for each revision and corner
to ``build/sram_pins/`` with ``scripts/sram_pins.py``, which times the
hand-off files in a stock ``sta`` session. The same script holds every SRAM
input that switches, the clock pins included, to 0.15 ns at ss in both
modes, and fails with the names of the pins over it (``--slew-limit`` sets
another limit). An input that the mode's constants hold at 0 or 1 is left
out of the limit and listed with the cell that drives it. Release 1.3 has
90 such inputs in functional mode: the port 1 chip selects and addresses of
the record and burst memories, the write masks, the fit windows' write
enables and 12 data bits.

The script also records, at each corner in functional mode, the worst setup
and hold slack of the paths into the SRAM inputs (the clock pins aside) and
out of the SRAM outputs, at the base revision's 13.0208 ns and the ECO
revision's 12.5 ns:

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - Setup into (ns)
     - Setup out of (ns)
     - Hold into (ns)
     - Hold out of (ns)
   * - Base
     - ss
     - 0.626
     - 3.307
     - 0.907
     - 6.378
   * - Base
     - tt
     - 6.374
     - 4.465
     - 0.495
     - 6.574
   * - Base
     - ff
     - 8.716
     - 4.904
     - 0.320
     - 6.682
   * - ECO
     - ss
     - 0.546
     - 3.047
     - 0.907
     - 6.117
   * - ECO
     - tt
     - 6.010
     - 4.205
     - 0.495
     - 6.314
   * - ECO
     - ff
     - 8.247
     - 4.644
     - 0.320
     - 6.422

The worst setup path into the SRAMs at ss ends at the port 0 chip select
of the second burst memory (``u_scorer.g_memory[1]``, ``csb0``) in both
revisions. In both revisions the worst hold path into them ends at a port 1
address pin of the second fit window at ss and tt, and at a write data pin
of the first burst memory at ff.

Open items
----------

- The grouper's own limits (Design review, rows J1 to J3): a long run of
  short cut pieces that continue each other can overrun the record memory,
  a cut pulse whose first piece passes the screen alone is grouped whatever
  its whole width, and a chirp whose valid gaps lie less than 256 + L
  samples apart is never scored.
- The model check compares the worst slack of each port group. An arc that
  sets neither worst slack of its group is not compared, and the functional
  reset's setup range is about 4 ns wide at the slow corner. The order of
  the reset pins' setup groups in a model varies between sessions, with
  the same arcs.
- The SRAM clock pins are clocked 0.227 to 0.352 ns before the register
  mean at the slow corner, against a planned 0.3 ns, and within 0.043 and
  0.032 ns of the same share of the mean latency at the typical and fast
  corners. Every
  path into and out of them meets timing in the block's analysis.
