Repair on the routed database (rt-1 to rt-5)
============================================

trial-11 ended with hold misses of up to 72 ps at the typical and fast
corners, because the flow repaired hold at the slow and fast corners only,
and on estimated parasitics. The flow now reads the typical corner as well,
and a repair stage (``flow/repair_routed.tcl``) runs on the routed database
in each mode. It reads the parasitics that ``flow/extract.tcl`` extracts at
each corner with the kit's rules (max RC at slow, nominal at typical, min RC
at fast, and the kit's via resistances), repairs hold at every corner with
the flow's 50 ps margin, legalizes only the new and resized cells, clears
the wires of every net of a changed cell, and routes them again with the
antenna rounds.

The stage was developed on a copy of trial-11's routed database (rt-1 to
rt-5). Its timing before the repair matched the sign-off run of trial-11 to
the picosecond in functional mode (hold -0.004 ns at typical, -0.025 ns at
fast).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - rt-1
     - extraction sessions read back their SPEF
     - failed, ``STA-0107 fast is not the name of a scene``; the extraction session now only writes it
   * - rt-2
     - hold, then slew repair, on the database's guides
     - failed in repair_design, ``RSZ-0074 ... found route to 1 pins, expected 2``
   * - rt-3
     - as rt-2 over placement estimates, guides cleared
     - failed the same way
   * - rt-4
     - as rt-2 on a fresh incremental global route, slew repair first
     - failed, ``RSZ-0074 ... found route to 17 pins, expected 18`` on a net the repair had not touched
   * - rt-5
     - hold repair only, on a fresh incremental global route
     - passed, see below

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Hold before (ns)
     - Hold after (ns)
   * - func, slow
     - +0.107
     - +0.174
   * - func, typical
     - -0.004
     - +0.089
   * - func, fast
     - -0.025
     - +0.051
   * - shift, typical
     - -0.128
     - +0.107
   * - shift, fast
     - -0.067
     - +0.053

Functional mode took 24 hold buffers and 48 rerouted nets, shift mode 3
cells and 6 nets. Detailed routing of the changes took 546 s on 4 threads
and ended with 0 violations and no antenna violation. Setup was unchanged
(-0.056 ns at 12.5 ns). In shift mode the session first read -0.128 ns for
``scan_in[5]``, where the sign-off read -0.072 ns: the port budgets count
from the mean clock arrival that the constraints find when read, so the
stage now reads the parasitics before and after the constraints.

Slew and capacitance are not repaired in this stage, since repair_design
stopped on RSZ-0074 in every set-up tried. The last electrical repair is at
global route, with margins of 30% on slew and 20% on capacitance for the
antenna diodes and detours still to come. Whether that is enough is judged
by the sign-off run of the full build.

What was not checked: the clock check of rt-5 did not run, because its
script was edited while the shift session ran and that session stopped after
saving its database. The stage as committed ran first in the full build.

Clock leaves, slew drivers and hold on trial-12 (rt-6 to rt-8)
--------------------------------------------------------------

On trial-12 the stage stopped three times in detailed routing with
``[ERROR DRT-1231] Pin u_scorer.entry_valid\[60\]_reg/RESET_B does not have
access point``. rt-6 repeated that run up to the router and saved the
database. The register lies more than 200 um from every new cell, its reset
net (``fanout_tree_210_net``) still had its wire, and the pin kept three
preferred access points, so no repair had disturbed it. Two things in the
stage differed from the ECO rounds that routed cleanly on trial-11: it
routed every net globally afresh before opening the incremental route, and
it cleared the nets of every cell within 3 um of a change (512 nets for 22
cells). The stage now opens the incremental global route on the database's
own guides, clears only the nets whose pins changed or moved, and, when the
router still names a pin without an access point, clears that pin's net and
routes again. The pin is read from the router's messages, captured in the
session with ``utl::teeStringBegin``, since the ``-log`` file is written too
late to be read there.

The stage also takes over the clock-pin and signal slew misses that remained
after the clock stage, as a first pass of three, each on parasitics
extracted after the one before:

1. Clock pass. Every clock leaf with a register clock pin over 130 ps at the
   typical corner (the 150 ps limit less a 20 ps margin) is split. Its sinks
   are halved along the longer side until each group is at most 300 um
   across, the leaf buffer moves to the first group, and a copy of it, fed
   from the same net, drives each further group. The copies keep the number
   of buffers from the root, so the split sinks keep their insertion delay.
   The driver of every pin over the slew or capacitance limit at the slow
   corner takes the next drive strength of at least four times its own, or
   the largest there is, and a net whose driver has no larger size gets a
   buffer at the driver. repair_design still stops on RSZ-0074 here, so the
   sizing is done by the stage itself.
2. Hold in functional mode at every corner, with the 50 ps margin.
3. Hold in shift mode at every corner, with the same margin.

The long leaves were those of gated domains whose few registers are spread
across the core, for example ``clknet_2_0__leaf_u_lane1.u_framer.output_clk``
with 9 sinks over 729 um, driven by a clkbuf_16.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - rt-6
     - trial-12's stage, stopped before the router
     - the pin named by DRT-1231 is untouched, see above
   * - rt-7
     - clock pass on trial-12's routed database
     - 13 leaves found, 11 split by 26 copies, 3 drivers resized and 1 net
       buffered (40 cells, 190 nets cleared); DRT-1231 at the same pin on
       the first route, routed after its net was cleared (391 s); no
       antenna violation
   * - rt-8
     - functional hold pass on rt-7
     - 57 hold buffers, 121 nets cleared, routed in 343 s at the first
       attempt; no failing setup or hold endpoint at 13.0208 ns at any corner

Figures of rt-7 and rt-8 on extracted parasitics, from the stage's clock
table and a timing session without derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-12 routed
     - after rt-7
     - after rt-8
   * - Register clock pins over 150 ps at tt
     - 32, worst 189.5 ps
     - none, worst 136 ps
     - not read
   * - Worst clock-buffer input slew, tt
     - 0.372 ns
     - 0.468 ns
     - not read
   * - Longest clk_dfs latency, slow
     - 5.909 ns
     - 6.290 ns
     - not read
   * - ``u_lane1.u_framer.pulse_valid_reg`` from the mean, slow
     - +0.5002 ns
     - +0.4916 ns
     - +0.4917 ns
   * - Slew or capacitance misses, slow
     - 12 pins
     - none
     - none
   * - Setup WNS at 12.5 ns, slow
     - -0.272 ns
     - -0.320 ns
     - -0.320 ns
   * - Hold WNS (slow, typical, fast)
     - -0.071, -0.151, -0.170 ns
     - -0.071, -0.150, -0.170 ns
     - no miss

The copies add load to the nets above the split leaves, so their input slew
and the longest latency grew. The seven pins left over 130 ps hang on a leaf
that was not split (18 sinks within 336 um), whose own input slew is
0.463 ns at the typical corner. The split leaves of the framers' result
registers now clock them earlier, which cost the worst path at 12.5 ns
(``u_lane1.u_framer.result_slope[13]_reg``) 48 ps.
