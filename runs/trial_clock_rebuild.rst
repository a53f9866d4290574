Clock trees from the registers up (cts-b1, tree-a, trial-14 to trial-17)
========================================================================

Release 1.0.1 (run release-2) left the tree builder's trees in place. Each
of the 113 gated clock nets was built as a tree of its own from a
``clkbuf_16`` root, and the builder grouped the clock gates' pins four at a
time over up to 1.4 mm. At the slow corner the gates' clock pins arrived
2.69 to 4.93 ns after the port, and the registers 3.51 to 6.29 ns. Hold
repair after the tree paid for that spread with 1,817 ``dlygate4sd3`` cells
in the clock tree stage alone, and 1,939 in the routed base. Of the 3,206
``clkbuf`` cells, only 1,196 were in the clock network: the placement and
clock tree stages' data repairs had put the other 2,010 on data nets.

Release 1.0.1's per-domain table (slow corner, extracted, 8_repair) shows
the cause. Within a domain the registers were within 10 to 60 ps of each
other, so the spread was between domains, set where each gate joined the
tree.

.. code-block:: text

   domain                                   gate clock  gate out  registers
   u_lane0.u_cordic.u_normal_gate           2.685       3.026     3.687 to 3.712
   u_regs.u_pulses1_count.u_gate            4.197       4.537     5.190 to 5.206
   u_writer.g_entry[2].u_entry_gate         4.822       5.163     6.376 to 6.605

Attempts
--------

cts-b1 kept the builder and changed what it was given: data repairs without
``clkbuf`` cells, clock gates moved to the median of their registers, and
gate pins grouped four at a time within 100 um. The ``clkbuf`` count fell to
1,313 and the delay cells at the clock tree stage to 1,297, but the
registers still spread over 2.27 ns at the slow corner (3.62 to 5.89 ns, on
placement parasitics). Two variants with leaf groups of 30 within 80 um, and
with the builder's level balancing, were stopped before the end of the
stage and not judged.

tree-a built the trees in the flow: leaves for every domain, and a binary
H-tree of six levels over the whole core feeding the gates and the ungated
leaves. Its levels took 0.76, 0.63 and 0.51 ns at the slow corner for the
first three, so the registers' mean came to 5.0 to 5.5 ns, and feeding late
sinks from higher levels loaded those levels until the taps spread 0.74 ns.
It was judged at the clock tree stage and dropped.

trial-14 used an H-tree of quarters, three levels deep, in which each buffer
drives the wire to one quarter only, and put every register two cells below
a tap. Sinks more than 0.3 ns late were fed from the level above, and early
ones got clock delay cells against the 75th percentile of the sinks. At the
clock tree stage the registers spread 0.91 ns at the slow corner (3.40 to
4.31 ns, mean 3.65 ns), with 789 ``clkbuf`` and 153 hold delay cells. At
global route, the clock gates that drove branches over 1 mm had 1.08 to
1.19 ns of slew at the slow corner, over the constraints' 1.0 ns.

trial-15 covered only the band between the macro rows with the H-tree, gave
a domain with more than six leaves or leaves over 520 um a ``clkbuf_16``
beside its gate, and set the SRAM pins in a step of their own against the
register mean. A design review of the plan (cases C1 to C5 in the design
review) led to these changes. It was built through the routed repair from
trial-14's placement. On extracted parasitics the registers spread
0.79 ns at the slow corner (2.96 to 3.75 ns, mean 3.30 ns), and the setup
slack at 12.5 ns before any ECO was -0.088 ns (release-2: -0.249 ns), with
160 hold delay cells. The flow's clock check stopped the build: 187 clock
pins were over 150 ps at the typical corner (worst 246 ps at
``u_regs.detected_reg``). The routed repair had found 65 leaves over
130 ps and split none, because every leaf already lay within the split's
300 um span, and 14-pin leaves on a ``clkbuf_8`` and 4-pin leaves on a
``clkbuf_4`` were among them.

.. code-block:: text

   Routed repair: 65 clock leaves with register pins over 0.130 ns at the typical corner
   Routed repair: clock_u_grouper_g_lane_0_u_first_chirp_gate_u_cell_leaf_1_net from ... (sky130_fd_sc_hd__clkbuf_8), 13 sinks in 1 groups
   Error: 187 clock pins over 0.15 ns at the typical corner

trial-16 drives every leaf of more than eight pins from a ``clkbuf_16``, and
the routed repair halves a slow leaf that lies within its span and puts a
``clkbuf_16`` beside a clock gate whose clock pin misses the limit. It was
built from trial-14's placement, which the flow of this release gives
unchanged, with the flow of commit ``e5d641d``.

.. list-table::
   :header-rows: 1

   * - Clock tree stage, slow corner, placement parasitics
     - release-2
     - cts-b1
     - trial-14
     - trial-15
     - trial-16
   * - ``clk_dfs`` registers
     - 3.51 to 6.29 ns (routed)
     - 3.62 to 5.89 ns
     - 3.40 to 4.31 ns
     - 3.26 to 3.77 ns
     - 3.27 to 3.75 ns
   * - Mean
     - 4.27 ns (routed)
     - 4.40 ns
     - 3.65 ns
     - 3.49 ns
     - 3.49 ns
   * - ``clkbuf`` cells
     - 3,184
     - 1,313
     - 789
     - 744
     - 744
   * - Hold delay cells
     - 1,880
     - 1,297
     - 153
     - 138
     - 133

trial-16
--------

The routed repair split 8 leaves and put a buffer beside 14 clock gates, and
its clock pass restarted once from its unrouted database on DRT-1231
(``u_lane1.u_framer.pulse_slope[2]_reg/RESET_B``) and then routed clean.
The flow's clock check still found five pins over 150 ps at the typical
corner and stopped the build; the build was continued by hand from the
repaired database. The base revision's sign-off ran with ``signoff run`` on
the hand-off views, and so did the ECO revision's.

.. code-block:: text

   Routed repair: 8 clock leaves with register pins over 0.130 ns at the typical corner
   Routed repair: 14 clock gates driven from a buffer beside them
   Routed repair: 8_1_repair routes again without the wires of fanout_tree_334_net
   clock-pin slew: worst 0.194 ns at u_lane1.u_fit.u_window.u_macro/clk0, 5 of 7645 sink pins over 0.150 ns
   SIGNOFF FAIL petrolia_dfs (not signed off): 28 passed; failed: clocks, record
   fail port_skew/func/ss_100C_1v60/clk_reg: 0.72717 ns (at most 0.6), u_port.u_dfs_reset_sync.meta_reg/CLK at 1.72, mean 2.447

.. figure:: images/trial16_routed.png

   The routed base revision of trial-16 (flow/image.py, fill left out).

Base revision, routed and extracted (the flow's clock table at 8_repair, and
sign-off for power, slew and timing):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2
     - trial-16
   * - ``clkbuf`` cells
     - 3,206 (1,196 in the clock network)
     - 766
   * - ``clkbuf`` area
     - 39,189 um2
     - 17,265 um2
   * - Clock delay cells (``clkdlybuf4s*``)
     - 0
     - 148
   * - Hold delay cells (``dlygate4sd3``)
     - 1,939
     - 281
   * - ``clk_dfs`` registers at ss, spread and mean
     - 3.511 to 6.290 ns, 2.779 ns, mean 4.269 ns
     - 2.975 to 3.856 ns, 0.881 ns, mean 3.328 ns
   * - At tt
     - 1.970 to 3.529 ns, 1.560 ns, mean 2.399 ns
     - 1.676 to 2.123 ns, 0.446 ns, mean 1.856 ns
   * - At ff
     - 1.305 to 2.320 ns, 1.016 ns, mean 1.584 ns
     - 1.109 to 1.379 ns, 0.270 ns, mean 1.219 ns
   * - ``clk_reg`` registers at ss
     - 1.871 to 2.228 ns, 0.358 ns
     - 1.719 to 2.758 ns, 1.039 ns
   * - SRAM clock pins against the register mean at ss, tt, ff
     - -0.543 to +0.560, -0.326 to +0.303, -0.235 to +0.170 ns
     - -0.456 to -0.209, -0.244 to -0.076, -0.158 to -0.046 ns
   * - Clock-pin slew at tt (sign-off)
     - 136.8 ps
     - 128.5 ps
   * - Clock network power at tt
     - 17.07 mW
     - 13.27 mW
   * - Total power at tt
     - 114.66 mW
     - 110.41 mW
   * - Setup at 13.0208 ns, func and shift
     - +0.013 ns, +0.013 ns
     - +0.207 ns, +0.207 ns
   * - Setup at 12.5 ns before the ECO, func and shift
     - -0.249 ns, not recorded
     - -0.254 ns, +0.207 ns
   * - Hold at ss, tt, ff (worst of both modes)
     - +0.319, +0.031, +0.032 ns
     - +0.226, +0.083, +0.028 ns
   * - Port-register skew, ``clk_dfs`` and ``clk_reg``
     - 0.495 ns, 0.193 ns
     - within the rule, 0.727 ns (limit 0.6 ns)

Before the routed repair's clock pass, trial-16 was at -0.095 ns of setup
at 12.5 ns; after it, -0.254 ns. The 14 buffers beside clock gates clock
those gates' domains later, by about 0.2 ns at the slow corner, and the
worst paths now start in them. trial-15, without those buffers, was at
-0.088 ns at the same point.

The ECO rounds ran with a margin of 0.1 ns. Round 1 found 3 delay cells on
the paths of the 39 endpoints below 0.2 ns and made none faster, and
round 2 resized 82 cells, added one and moved 54 (sign-off's count). Setup at 12.5 ns went from -0.254 ns to -0.088 ns in
functional mode, with one endpoint left (``u_lane1.u_cordic.g_stage[0]``
to ``g_stage[1]``), and +0.230 ns in shift mode. The ECO revision's
sign-off failed on that endpoint, on the ``clk_reg`` port skew that it
shares with the base, and on the record.

.. list-table::
   :header-rows: 1

   * - ECO revision
     - release-2
     - trial-16
   * - ``clkbuf`` cells, hold delay cells
     - 3,204, 1,927
     - 768, 282
   * - Setup at 12.5 ns, func and shift
     - +0.031 ns, +0.097 ns
     - -0.088 ns, +0.230 ns
   * - Hold at ss, tt, ff
     - +0.319, +0.073, +0.052 ns
     - +0.225, +0.101, +0.032 ns
   * - Clock network power and total power at tt
     - 17.76 mW, 117.90 mW
     - 13.81 mW, 113.49 mW
   * - Cells changed by the rounds
     - 83 (0.09%)
     - 83 (0.09%)

``scripts/clock_goals.py`` on trial-16 reports 2 of its 16 goals missed:
the ECO revision's setup at 12.5 ns in functional mode, and one SRAM clock
pin 6 ps beyond the tolerance at the slow corner. On release-2 it reports
14 of 16 missed, the two met being the mean latency, which is the
reference itself.

trial-17: the misses of trial-16 taken to the clock tree stage
--------------------------------------------------------------

Three of trial-16's misses come from the clock tree stage, and were taken
back there:

- The ``clk_reg`` balance ran two rounds and stopped with its ungated port
  registers 0.6 ns ahead of the port word's gated domain, and the port step
  served ``clk_dfs`` only.
- The 14 buffers that the routed repair put beside clock gates clocked their
  domains about 0.2 ns later after every timing repair had run.
- Four SRAM clock pins face the core's edge under the hard channel, so their
  buffers stand about 400 um away beyond the macro; with ``clkbuf_8`` those
  pins had 194 ps at the typical corner.

The fourth, setup at 12.5 ns, gets a margin: the setup repair after the tree
works to 0.3 ns on placement parasitics.

First the tree part of the stage, and then its repair part, ran on
trial-16's database from just before the tree (runs g1, g2, p0 and p3, on
trial-14's placement), four threads each:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result (slow corner, placement parasitics)
   * - g1
     - gates over 100 ps at tt buffered after the four balance rounds, two more rounds; ``clk_reg`` four rounds; port step for ``clk_reg``; ``clkbuf_16`` at SRAM pins
     - ``clk_reg`` port registers -0.338 to +0.155 ns from the mean (-0.605 to +0.200 before); 17 gates buffered; registers 3.274 to 3.956 ns; seven SRAM pins 0.09 ns late
   * - g2
     - as g1, gates buffered before the balance too; SRAM pins late with no delay cells fed from an earlier branch
     - 23 and 8 gates buffered; registers 3.346 to 4.014 ns; SRAM pins -0.044 to +0.076 ns from the plan
   * - p0, p3
     - repair after the tree on g1's tree with a setup margin of 0 and 0.3 ns
     - worst register-to-register slack at 13.0208 ns -0.049 and +0.219 ns; p3 resized 169 cells and added 41 buffers (p0: 59 and 11)

trial-17 then ran the whole flow from the clock tree stage on trial-14's
placement (six threads). Four versions were stopped at the clock tree
stage, each for a cause read in its clock table, and the next commit
mended it:

.. list-table::
   :header-rows: 1

   * - Commit
     - Clock tree stage, slow corner, placement parasitics
     - Cause, and the change made
   * - ``36e43cd``
     - registers 3.346 to 4.014 ns; 781 ``clkbuf``; four gates 225 to 233 ps at tt (three ``clk_dfs`` gates and the ``clk_reg`` port word's gate)
     - the last balance rounds and the ``clk_reg`` steps moved gates to branches further away; the gates are checked once more at the end (``6eb5c6a``)
   * - ``6eb5c6a``
     - two gates still at 228 ps; ``clk_reg`` port registers -0.447 ns
     - a net that has been changed loses its estimated parasitics, so gates sharing a tap net with a buffered gate read under the limit; every gate is now measured before any is buffered, and the last check comes before the port step (``dd0863a``)
   * - ``dd0863a``
     - 93 of 115 gates buffered before the balance; 844 ``clkbuf`` (goal 801)
     - measured before the balance, most gates sit on crowded nearest taps; the first gate check now follows the first four balance rounds (``da59f1a``)
   * - ``da59f1a``
     - 29 gates buffered, 780 ``clkbuf``, no clock pin over 150 ps at tt; ``clk_reg`` port registers still -0.447 ns
     - two port rounds of one ``clkbuf_2`` each were not enough; four rounds (``b1400ad``)
   * - ``b1400ad``
     - registers 3.274 to 3.992 ns (0.718 ns), mean 3.633 ns; ``clk_reg`` port registers -0.314 to +0.249 ns; 783 ``clkbuf``, 247 hold delay cells; no clock pin over 150 ps at tt (worst 149 ps)
     - built on, and the flow of run release-3

What was not done
-----------------

trial-16 was built on trial-14's placement and was continued by hand past
the flow's clock check; of the own checks only the pin order, the
four-state reset simulation, the SRAM pin report, the feed points and the
floorplan check were run on it, on the base revision, and they passed.
trial-17 was stopped in detailed routing once release-3 had started, since both
ran the same commit. The flow of ``b1400ad`` was built and judged from a
clean checkout in run release-3 (record "Release 1.1 build"), which
reached every goal but the ECO revision's setup at 12.5 ns. The SRAM input
slews were not worked on; at the slow corner they reach 0.914 ns in trial-16
and 0.766 ns in release-3 (release-2: 0.991 ns).
