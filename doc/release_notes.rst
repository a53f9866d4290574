Petrolia-DFS release notes
==========================

A release of the DFS detector block is one commit of this repository. One
``make signoff`` from a clean checkout of that commit builds the base
revision (``clk_dfs`` at 76.8 MHz) and the ECO revision (80 MHz), and judges
both. To build an earlier release, check out its commit and run ``make
signoff`` there. From release 1.0.1 to release 1.3, and in release 1.4,
each release moved the netlist freeze to the base database of its own run
(specification, section Netlist freeze), and the ECO rounds start from that
routed database. Release 1.3.1 builds the same databases as release 1.3
and keeps its freeze.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Run record
   * - 1.4
     - ``427c943``
     - release-10
     - `Release 1.4 <../runs/release_1_4.rst>`_
   * - 1.3.1
     - ``bc0443b``
     - release-8
     - `Release 1.3.1 <../runs/release_1_3_1.rst>`_
   * - 1.3
     - ``e35c9e8``
     - release-7
     - `Release 1.3 build <../runs/release_1_3.rst>`_
   * - 1.2
     - ``1c432c8``
     - release-5
     - `Release 1.2 build <../runs/release_1_2.rst>`_
   * - 1.1
     - ``b1400ad``
     - release-3
     - `Release 1.1 build (release-3) <../runs/release_1_1.rst>`_
   * - 1.0.1
     - ``5ebf167``
     - release-2
     - `Release 1.0.1 build (release-2) <../runs/release_1_0_1.rst>`_
   * - 1.0
     - ``3656600``
     - release-1
     - `Release build (release-1) <../runs/release.rst>`_

The base flow changed after each freeze only for a reason recorded in the
specification's Netlist freeze section: a placement crash (release 1.0.1),
a routed-repair retry that left router violations, the clock trees of
release 1.1, the constraints and SRAM pin cells of release 1.2, and the
gated SRAM clocks and merged clock leaves of release 1.3, and the routed
repair's buffer on a macro output of release 1.4. The RTL changed
after freeze only as the specification's RTL freeze section records.

Power figures are on the testbench's sustained workload at the typical
corner. The sign-off's power total adds 5 mW to every SRAM macro, 35 mW for
the seven, because that is what the IR-drop analysis assumes. A power total
in these notes is that sign-off total, which includes the 35 mW
assumption. Clock network figures are standard-cell power, and SRAM figures
are labeled as Liberty power or as including the 5 mW a macro.

Release 1.4
-----------

Release 1.4 is commit ``427c943``, built by run release-10. It changes the
grouper for two faults in what the block decides, found when release 1.3's
function was read against the requirements (design review, rows F1 and
F2). The RTL changed after freeze in the grouper, its weighted mean unit,
the register map and four reset values, with that reading as the reason
(specification, section RTL freeze). The outline, the macros' places, the
ports, the pin order and the constraints stay as they are, and the ECO
rounds ran again on the new base database with their scripts unchanged.
The netlist freeze moves to release-10's base database.

Changes
~~~~~~~

- A continuation joins only its lane's open chirp, the chirp of the lane's
  most recent record if that record was cut. A cut chirp that fails the
  screen is held in flip-flops until the lane's next record joins or
  discards it, so the screen judges the joined chirp, and the new counter
  ``PIECES_DISCARDED`` (0x2D) counts the held pieces that no continuation
  followed. ``SCREENED`` now counts only chirps that fail and are not cut.
- The grouper's settings and ``WIDTH_TOL`` are derived from the long-pulse
  chirp radar (specification, section Burst settings), and one value holds
  at both clocks. ``CHIRP_WIDTH_MIN`` resets to 3,072 (was 2,048),
  ``BURST_GAP`` to 160,000 (was 76,800), ``BURST_TIMEOUT`` to 168,192 (was
  153,600) and ``WIDTH_TOL`` to 128 (was 8), and ``CHIRP_WIDTH_MAX`` stays
  8,192. A driver that wrote release 1.3's values must now leave them out.
- The weighted mean unit forms both products in one pass and finds 16
  quotient bits, so a mean takes 35 cycles instead of 68, and the grouper
  copies the earlier chirp of a join into registers before the mean.
- The new rules and RTL were read against the requirements apart from
  their design, and the ten cases found are rows J1 to J10 of the design
  review. Three of them stay open as limits of the grouper (J1 to J3), with
  the model's missing record overrun (J8).
- The testbench's reset check expects the new reset values, and the cases
  that it plays were written again by the model. The ``continuation`` run
  first plays cut chirps at the reset values, with a gap at every stretch
  of a chirp. The ``window`` run first plays, at the reset values with only
  ``CTRL`` and ``DETECT_COUNT`` written, four bursts a lane of 3, 2, 2 and 3
  chirps at 1,000 and 2,000 us, in cycles of either clock, each with its
  own drawn width and band, and checks every entry's chirp count and the
  detect at the fourth. Both parts fail on release 1.3's RTL.
- ``scripts/old_driver_values.py`` runs release 1.3's model at the register
  values that a driver of releases 1.3 and 1.3.1 can write to lessen both
  faults (README, section Status).
- The routed repair buffers a macro output that misses its slew or
  capacitance limit on its own net, at its pin, and ``design_eco.json``
  gives the ECO revision's bench runs the same watchdogs as the base's.
- The specification and interface state where a reader looks for them the
  rules that were missing or wrong: a framer's closing sample opens no
  pulse, ``DFS_RESET_SEEN`` after both resets, settings written while a
  pulse is open, the order in which aged bursts close, the sign of the
  burst gap test, when a detect event comes, and when a cut chirp is
  scored whole.

Build
~~~~~

Run release-9 built both revisions of ``24bc979``, the first commit with
the new grouper, and failed sign-off: two SRAM output pins exceeded their
27.56 fF limit in both revisions (98.09 and 29.28 fF at ss), because the
routed repair buffered the macro's first output instead of the pin that
missed, and the ECO revision's bench stopped on the window run's watchdog
(run record "First build of release 1.4"). Both causes were fixed.

Run release-10 built both revisions of ``427c943`` with one ``make -j3
signoff eco-report SIGNOFF_ARGS=--record`` in a clean clone with an empty
build folder, in 3 h 34 min. Both revisions passed sign-off (29 and 30
checks), every own check passed (10 on the base, 9 on the ECO revision),
the ECO rounds changed 49 of 86,954 standard cells (0.06%), and no goal of
releases 1.1, 1.2 or 1.3 was missed (clock goals 0 of 16, power goals 0 of
8). ``signoff run --release`` then passed on both configurations (run
record "Release 1.4").

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 1.4
   * - ``clk_dfs`` setup, base at 13.0208 ns and ECO at 12.5 ns
     - +0.507 and +0.277 ns
     - +0.376 and +0.294 ns
   * - Hold at ss, tt and ff
     - +0.320, +0.110 and +0.040 ns
     - +0.206, +0.102 and +0.051 ns
   * - Logic cells, placed cells
     - 70,084, 86,677
     - 70,766, 86,954
   * - ECO cells changed
     - 32 (0.04%)
     - 49 (0.06%)
   * - Power, standard cells and SRAM Liberty, base and ECO
     - 54.99 and 57.20 mW
     - 55.03 and 57.25 mW
   * - Clock network power, base and ECO
     - 13.13 and 13.66 mW
     - 12.95 and 13.48 mW
   * - Worst switching SRAM input slew at ss, worst SRAM output load
     - 0.115 ns, 26.86 fF
     - 0.115 ns, 24.87 fF

Release 1.3.1
-------------

Release 1.3.1 is commit ``bc0443b``, built by run release-8. It makes
release 1.3 fit for chip integration with the same RTL, netlist, outline,
macro places, pin order and databases. The netlist freeze stays at release
1.3's base database (run release-7, commit ``e35c9e8``).

Changes
~~~~~~~

- The hand-off writes a timing model for scan shift at every corner, and
  writes every model without the ports' driving cells. Release 1.3's
  functional models held the constraints' ``buf_4`` in every arc (39.6 ps
  at the clock port at ss), which the integrating level then added again.
  ``make signoff`` times each model as an instance under the hand-off SDC
  and holds each port group's worst slack to flat timing within a derived
  range (integration notes, section Hand-off views).
- Power is given as standard cells, SRAM Liberty power and their sum, with
  the 5 mW a macro that the IR-drop analysis assumes given apart. The block
  draws an estimated 54.99 mW in the base revision and 57.20 mW in the ECO
  revision, where release 1.3's documents gave the sign-off totals of 89.99
  and 92.20 mW.
- The interface gives every register that counts cycles or samples, or
  whose unit follows the sample rate, at 76.8 and 80 MHz, and the 80 MHz
  driver must write them after every ``clk_dfs`` reset.
- The interface gives register values that lessen two faults in the
  grouper's function, which release 1.4 will fix (design review, rows F1
  and F2).
- The sign-off's macro-pin reason and the SDC's slew comment say how the
  switching SRAM inputs are held to 0.15 ns at ss.
- The flow's shared code is mended without changing any database, and the
  ECO rounds keep the SRAM input drivers out of their sizing and drop a
  step that removed no wiring (specification, section Netlist freeze).
- The README is short, and the release history is in these notes.

Build
~~~~~

One ``make -j3 signoff eco-report SIGNOFF_ARGS=--record`` in a clean clone
of ``bc0443b`` with an empty build folder built and judged both revisions,
and the checkout was not moved while it ran. Both revisions passed
sign-off (29 and 30 checks), the own checks passed (10 on the base, 9 on
the ECO revision, the model check among them), and no goal of releases
1.3, 1.2 or 1.1 was missed. ``signoff run --release`` then passed on both
configurations (30 and 31 checks). Every database of the run, from
synthesis to both routed revisions and the ECO rounds, is byte-identical to
release-7's, and so is every sign-off figure, so release 1.3's figures and
goals tables below hold for release 1.3.1 too (run record "Release 1.3.1").

Release 1.3
-----------

Release 1.3 is commit ``e35c9e8``, built by run release-7. It recovers the
power that the SRAM clocks drew in every cycle. In release 1.2 every edge of
every SRAM clock pin cost its full Liberty energy, whether the port was
selected or not: 18.7 mW of Liberty power for the five record and burst
macros at tt. The RTL changed after freeze in the SRAM wrappers only, with
release 1.2's power report as the reason (specification, sections Memories
and RTL freeze). The outline, the macros' places, the ports and the pin
order stay as they are.

Changes
~~~~~~~

- Each SRAM port's clock passes a ``dfs_clock_gate`` beside its pin,
  enabled by the port's select or by its select of the cycle before, which
  gives every access the rising edge that closes the macro's row. The read
  registers are clocked only in the cycle that a read returns, and the fit
  window's read port is selected only for the samples that the fit takes.
  Port 1 of the record and burst macros is clocked once a read, with
  ``csb1`` high, because the timer counts a tied clock pin as an unclocked
  register pin (design review, row C6).
- The flow places each SRAM pin's gate, sized to ``sdlclkp_4``, in the
  pocket in place of the pin buffer. The SRAM balance feeds a pin that
  stays late behind its chain's ``clkbuf_16`` from an earlier branch. The
  tree stage merges each clock leaf of one or two pins into the nearest
  leaf within 1.5 leaf spans (specification, section Clock trees, and the
  run record `Gated SRAM clocks <../runs/trial_sram_clock_gates.rst>`_).
- The gated clocks were reviewed against the requirements apart from
  their design, and the seven cases found are rows G1 to G7 of the design
  review. The worst (G1) was the macro's row left open behind a stopped clock,
  which the edge after each access now closes. ``tests/sram_clocks``, run
  by CI, checks every access for that edge, every idle port for no edge,
  and the read registers against the data of a reference array.
- ``scripts/power_goals.py``, run by ``make signoff``, reports the SRAM
  power and the power total of both revisions against release 1.2, and
  ``scripts/macro_power.py`` gives the power of the clock gates inside each
  SRAM wrapper. ``scripts/signoff.sh`` now judges the two revisions side by
  side.

Build
~~~~~

Both revisions are signed off. Run release-7 built both with one ``make -j3
signoff eco-report SIGNOFF_ARGS=--record`` (8 threads, 4 in the ECO
sessions, 7 in each sign-off), with ``signoff/pending`` empty, in a clean
clone of ``7e6d1f5`` that was fast-forwarded to ``e35c9e8`` during routing.
No flow file differs between the two commits, and the later one changes
only the sign-off script and the specification's text. The run ended
SIGNOFF PASS for ``petrolia_dfs`` (base, 76.8 MHz, 29 checks) and for
``petrolia_dfs_eco`` (ECO, 80 MHz, 30 checks) in 3 h 10 min. Every own
check passed (``signoff.sh: 21 passed, 0 failed``, counting the two
sign-offs, 9 own checks on the base, 8 on the ECO revision and the two goal
reports). ``signoff run --release`` then passed on both configurations in
the same checkout, with the lock and record checks (SIGNOFF PASS, 30 and 31
checks). The netlist freeze moved to release-7's base database.

The build before it, run release-6 of commit ``8347f88`` (`First build of
release 1.3 <../runs/release_6.rst>`_), missed only the ``clkbuf`` goal,
with 837 cells, and its ECO revision's sign-off had been started without
``--record``.

Goals
~~~~~

The goals of release 1.3, then those of releases 1.2 and 1.1, were measured
on the routed and extracted layout, at tt for power and at ss for timing
(``scripts/power_goals.py``, ``scripts/clock_goals.py``,
``scripts/sram_pins.py``).

.. list-table::
   :header-rows: 1

   * - Goal
     - Release 1.2 (release-5, ``1c432c8``)
     - Release 1.3 (release-7, ``e35c9e8``)
     - Status
   * - Liberty power of the five record and burst macros at most a quarter of release 1.2's, the fit windows' no higher
     - 18.69 mW, fit windows 2.960 and 2.963 mW; ECO 19.47, 3.083 and 3.086 mW (Liberty)
     - 0.123 mW, fit windows 2.359 and 2.358 mW; ECO 0.125, 2.453 and 2.452 mW (Liberty)
     - met
   * - Power total, which includes the 35 mW assumed for the IR-drop analysis, at least 12 mW below release 1.2's in both revisions, with the clock gates' own power given
     - total 110.85 mW base, 113.94 mW ECO
     - total 89.99 mW base (20.86 mW lower), 92.21 mW ECO (21.73 mW lower); the 21 gates in the SRAM wrappers draw 0.075 and 0.078 mW (standard cells)
     - met
   * - Read registers clocked only when a read returns
     - clocked every cycle
     - clocked in the cycle that a read returns (``tests/sram_clocks``)
     - met
   * - Function unchanged: the locked testbench on the RTL and every netlist, 2.0 samples a cycle, 20 cycles of latency, netlists equivalent to the new RTL
     - as required
     - bench, gate-level runs, equivalence and rtl checks pass in both revisions; 2.000 a cycle, 20 cycles
     - met
   * - Every switching SRAM input, clock pins included, at most 0.15 ns at ss, both revisions
     - 0.096 ns, clock pins 0.071 ns
     - 0.092 ns, clock pins 0.115 ns (the gates' output), the same in the ECO revision
     - met
   * - ``clk_dfs`` register arrivals at ss within 1.0 ns, mean no later than 4.269 ns
     - 2.828 to 3.777 ns (0.950 ns), mean 3.381 ns
     - 2.906 to 3.689 ns (0.783 ns), mean 3.335 ns
     - met
   * - At most 801 ``clkbuf`` cells, and 484 hold delay cells base, 481 ECO
     - 792 and 281
     - 762 and 292 in both revisions (release-6: 837 and 302)
     - met, second attempt
   * - Clock network power and power total at tt below release 1.0.1's (clock network 17.07 mW and total 114.66 mW base, 17.76 and 117.90 mW ECO)
     - clock network 13.70 mW, total 110.85 mW; ECO 14.25 and 113.94 mW
     - clock network 13.13 mW, total 89.99 mW; ECO 13.66 and 92.21 mW
     - met
   * - SRAM clock pins at their planned lead (0.3 ns at ss, scaled at tt and ff) within 0.15 ns
     - -0.442 to -0.134 ns at ss (missed at one pin)
     - -0.352 to -0.227 ns at ss, -0.211 to -0.153 ns at tt (plan -0.168 ns), -0.142 to -0.105 ns at ff (plan -0.110 ns)
     - met
   * - ECO setup at 12.5 ns at ss at least +0.100 ns in both modes, changes within 4%
     - +0.062 ns, 56 cells (0.06%)
     - +0.277 ns functional, +21.832 ns shift, 32 cells resized (0.04%)
     - met
   * - Every check of ``make signoff`` passing for both revisions, with the own checks
     - SIGNOFF PASS on both
     - SIGNOFF PASS on both, 9 and 8 own checks and both goal reports
     - met

The power goals report prints the ECO revision's total as 92.205 mW, which
the table above rounds to 92.21 mW. The sign-off report holds 92.20498 mW,
which the README gives as 92.20 mW.

Power by macro
~~~~~~~~~~~~~~

Liberty power on the workload at tt (mW), from the sign-off's power table
of each run. The last four rows are from the sign-off report's figures.

.. list-table::
   :header-rows: 1

   * - Macro
     - Release 1.2 base (release-5, ``1c432c8``)
     - Release 1.3 base (release-7, ``e35c9e8``)
     - Release 1.2 ECO (release-5)
     - Release 1.3 ECO (release-7)
   * - ``u_lane0.u_fit.u_window`` (fit window)
     - 2.960
     - 2.359
     - 3.083
     - 2.453
   * - ``u_lane1.u_fit.u_window`` (fit window)
     - 2.963
     - 2.358
     - 3.086
     - 2.452
   * - ``u_scorer.g_memory[0]`` (burst entries)
     - 2.956
     - 0.016
     - 3.078
     - 0.016
   * - ``u_scorer.g_memory[1]`` (burst entries)
     - 2.956
     - 0.016
     - 3.078
     - 0.016
   * - ``u_writer.g_memory[0]`` (pulse records)
     - 4.260
     - 0.031
     - 4.436
     - 0.031
   * - ``u_writer.g_memory[1]`` (pulse records)
     - 4.260
     - 0.031
     - 4.436
     - 0.031
   * - ``u_writer.g_memory[2]`` (pulse records)
     - 4.260
     - 0.031
     - 4.436
     - 0.031
   * - Seven macros, Liberty
     - 24.61
     - 4.84
     - 25.63
     - 5.03
   * - Seven macros, with the 5 mW a macro that the analysis adds
     - 59.61
     - 39.84
     - 60.63
     - 40.03
   * - Standard cells, clock network included
     - 51.24
     - 50.15
     - 53.31
     - 52.18
   * - Whole block, power total with the 35 mW assumption
     - 110.85
     - 89.99
     - 113.94
     - 92.21

The five record and burst macros draw 0.7% of release 1.2's Liberty power.
The fit windows draw less as well, because their read port now reads only
for the samples that the fit takes. The block draws 20.9 mW less in the
base revision and 21.7 mW less in the ECO revision, a difference of power
totals in which the 35 mW assumption cancels.

The ``clkbuf`` goal was missed by release-6's tree (837 cells), where the
read registers of the seven wrappers formed gated domains of their own, and
the registers that follow the SRAM accesses stood alone near the pin gates
on leaves of one or two pins. The merge of those leaves took the count to
748 at the tree stage, and the routed repair split 11 leaves again for
slew, which gives 762.

The README gives release 1.3's figure for every target of the
specification, in its section Results.

Register clock latency
~~~~~~~~~~~~~~~~~~~~~~

The constraint review compared the mean ``clk_reg`` latency in the
integration notes with the reference register of the hand-off SDC. Release
1.1's commit carried release 1.0.1's figure (2.064 ns), and the reference's
2.668 ns is its late arrival with the 5% late derate. Without the derate it
is 2.540 ns (2.668/1.05, and 2.414/0.95 from the early arrival), against
release-3's mean of 2.530 ns. In release-5 the reference
``u_port.port_address[1]_reg`` arrives at 2.575 ns late and 2.330 ns early,
2.452 ns without derate, against a mean of 2.484 ns. In release-7 the
reference ``u_port.reg_rdata[5]_reg`` arrives at 2.574 ns late and
2.329 ns early, 2.451 ns without derate, against a mean of 2.451 ns. These
figures were read from the hand-off SDC headers and the sign-off report,
not timed again.

Release 1.2
-----------

Release 1.2 is commit ``1c432c8``, built by run release-5. It keeps release
1.1's RTL, the synthesized netlist's function, the outline, the macros'
places and the pin order, and changes the constraints and the flow from the
floorplan on. Its frozen design was release-5's base revision.

Changes
~~~~~~~

- The constraints time what the specification's timing plan says. The
  crossing bounds apply in functional mode only and end at the registers
  and clock gate enables of the other clock, so they no longer catch the
  ``scan_out`` port paths. Shift mode times the in-phase clocks with no
  exception, ``scan_en`` included. The reset ports' crossing bound counts
  from the ``clk_reg`` edge (21.5 ns), and the SRAMs' 10% derate reaches
  their setup and hold times. A fresh reading of the constraints found
  these cases, rows K1 to K7 of the design review (run record `Constraints
  that time what the specification says <../runs/constraints_1.rst>`_,
  constraints-1). ``scripts/port_bindings.py``, run by ``make signoff``,
  reports the constraint that binds each port group's worst path in both
  modes at every corner, and fails where it is not the plan's.
- Every SRAM input is driven from a cell beside its pin: a ``buf_4``, a
  ``clkbuf_16`` at a clock pin, or a tie cell of its own. The hard channels
  keep pockets of rows where macro inputs face them, and the legalizer is
  kept out of them (specification, section Floorplan).
  ``scripts/sram_pins.py`` fails above 0.15 ns at ss on any switching SRAM
  input, and the floorplan check holds each such input to a driver of its
  own within 20 um (run record `SRAM inputs driven from beside their pins
  <../runs/trial_sram_pins.rst>`_).
- Each SRAM clock chain ends in a ``clkbuf_16``. A clock gate that drives
  its leaves with over 0.3 ns at tt does so through a ``clkbuf_16`` beside
  it. From global route on, and in the ECO rounds, the repairs may size the
  scan flops (run record `Clock gate outputs and scan flop sizing
  <../runs/trial_gate_outputs.rst>`_).
- The code left to mend after release 1.1 is mended (routed repair, clock
  table format, the hand-off scripts' shared ``sta`` runner), and the ECO's
  sizing bars ``clkbuf`` cells (run mend-1).

Build
~~~~~

Both revisions are signed off. Run release-5 built both from a clean
checkout of ``1c432c8`` with one ``make -j3 signoff eco-report
SIGNOFF_ARGS=--record`` (8 threads, 4 in the ECO sessions), with
``signoff/pending`` empty. It ended SIGNOFF PASS for ``petrolia_dfs`` (base,
76.8 MHz, 29 checks) and for ``petrolia_dfs_eco`` (ECO, 80 MHz, 30 checks),
with every own check passing (``signoff.sh: 20 passed, 0 failed``, counting
the two sign-offs, 9 own checks on the base, 8 on the ECO revision and the
clock goals report). The netlist freeze moved to release-5's base database.
The build before it is recorded in `First build of release 1.2
<../runs/release_4.rst>`_ (run release-4). Release 1.3 supersedes release
1.2.

Goals
~~~~~

The goals of release 1.2 and those of release 1.1 were measured on the
routed, extracted base revision unless the row says otherwise
(``scripts/clock_goals.py``, ``scripts/sram_pins.py`` and
``scripts/port_bindings.py``, all run by ``make signoff``).

.. list-table::
   :header-rows: 1

   * - Goal
     - Release 1.1 (release-3, ``b1400ad``)
     - Release 1.2 (release-5, ``1c432c8``)
     - Status
   * - Every switching SRAM input, clock pins included, at most 0.15 ns at ss, both revisions
     - 0.766 ns (``csb1``), 0.663 ns at an address pin; 299 of 313 inputs over
     - base 0.096 ns (``addr1``), clock pins 0.071 ns; ECO the same within 1 ps
     - met
   * - Each port group bound as the timing plan says, ``scan_out`` hold checked in shift mode, both revisions
     - ``scan_out`` bound by the 12.5 ns crossing bound, no hold check at 7 pins
     - port bindings pass in 6 sessions a revision; ``scan_out`` hold in shift +0.894 ns at ff, ``scan_out[7]`` +6.523 ns against its 20 ns bound (base)
     - met
   * - SRAM setup and hold, into and out of the macros, recorded at every corner
     - setup into +0.539, +6.439, +8.760 ns at ss, tt, ff; hold into +0.604, +0.263, +0.164 ns
     - setup into +0.407, +6.314, +8.653 ns; hold into +0.902, +0.428, +0.264 ns (integration notes, both revisions)
     - recorded
   * - ``clk_dfs`` register arrivals at ss within 1.0 ns, mean no later than release 1.0.1's (4.269 ns)
     - 2.972 to 3.838 ns (0.866 ns), mean 3.436 ns
     - 2.828 to 3.777 ns (0.950 ns), mean 3.381 ns
     - met
   * - At most 801 ``clkbuf`` cells, and 484 hold delay cells base, 481 ECO
     - 791 and 287 base, 794 and 287 ECO
     - 792 and 281 base, 792 and 281 ECO
     - met
   * - Clock network power and power total at tt below release 1.0.1's (clock network 17.07 mW and total 114.66 mW base, 17.76 and 117.90 mW ECO)
     - clock network 13.67 mW, total 110.81 mW base; 14.22 and 113.89 mW ECO
     - clock network 13.70 mW, total 110.85 mW base; 14.25 and 113.94 mW ECO
     - met
   * - SRAM clock pins at their planned lead (0.3 ns at ss, scaled by the mean latency at tt and ff) within 0.15 ns
     - -0.403 to -0.233 ns at ss
     - -0.442 to -0.134 ns at ss (``u_scorer.g_memory[0]``'s ``clk0`` 0.166 ns from the plan), -0.240 to -0.069 ns at tt (plan -0.168 ns), -0.154 to -0.045 ns at ff (plan -0.110 ns)
     - missed
   * - ECO setup at 12.5 ns at ss at least +0.100 ns in both modes, changes within 4%
     - +0.064 ns (the ``scan_out[7]`` budget, under the crossing bound of finding K1), 40 cells (0.05%)
     - +0.062 ns in functional mode (a CORDIC stage's adder in lane 1), +21.827 ns in shift mode, 56 cells (0.06%)
     - missed
   * - Every check of ``make signoff`` passing for both revisions, with the own checks
     - SIGNOFF PASS on both, 8 and 7 own checks
     - SIGNOFF PASS on both, 9 and 8 own checks
     - met

Two goals of release 1.1 are missed in release 1.2: the ECO setup margin
at 12.5 ns (+0.062 ns against +0.100 ns, after three attempts) and the SRAM
clock lead at one pin (0.166 ns from the plan against 0.15 ns). Release 1.3
meets both.

The SRAM clock lead misses at one pin. ``u_scorer.g_memory[0]``'s ``clk0``
leads the register mean by 0.134 ns at ss, 0.166 ns short of the plan,
against a tolerance of 0.15 ns. The other 13 pins lie within -0.442 to
-0.246 ns. The tree stage's balance had left this pin at -0.161 ns after
its four rounds, and routing moved it 0.027 ns later. Release-4 missed the
same goal on four pins that faced the core's edge, for a cause that was
then mended, so release-5 is this goal's second miss in release 1.2.

The ECO setup goal was judged on the corrected constraints a third time.
Release-4's attempt ended at -0.281 ns (extracted), on the grouper's mean
divider behind a ``sdfxtp_1`` that no step could size and a clock gate with
0.86 ns of output slew. Release-5's rounds end at +0.062 ns. The worst path
is then a CORDIC stage's adder in lane 1 (10.5 ns of logic, most of its
cells at size 4, launched 0.366 ns later than it is captured), where the
rounds' sizing stopped. It is listed as missed, with +0.064 ns (release-3,
on the old constraints) and +0.062 ns (release-5) as its best figures.

Targets of releases 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every target of the specification, with the figure that runs release-3 and
release-5 measured (sign-off, extracted parasitics, ss 1.60 V 100 C for
setup, every corner for hold), base and ECO:

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.1 (release-3, ``b1400ad``), base; ECO
     - Release 1.2 (release-5, ``1c432c8``), base; ECO
     - Status
   * - ``clk_dfs`` setup
     - 13.0208 ns base, 12.5 ns ECO, 0.38 ns uncertainty, 5% OCV
     - base +0.512 ns register to register, +0.058 ns worst (the ``scan_out[7]`` budget); ECO +0.153 ns and +0.064 ns
     - base +0.576 ns register to register, +0.407 ns worst (an address pin of the third record memory); ECO +0.062 ns register to register (a CORDIC stage in lane 1)
     - met
   * - ``clk_reg`` setup
     - 20 ns (50 MHz), asynchronous to ``clk_dfs``
     - +5.688 ns at a ``clk_reg`` register; the same
     - +7.004 ns at a ``clk_reg`` register; the same
     - met
   * - Hold
     - 50 ps uncertainty, at ss, tt and ff
     - +0.185, +0.087, +0.037 ns; +0.184, +0.087, +0.036 ns
     - +0.288, +0.087, +0.051 ns; +0.292, +0.089, +0.051 ns
     - met
   * - Modes
     - functional, and scan shift at 20 MHz, judged at every corner
     - shift setup +0.058 ns and +0.064 ns (under the crossing bound), hold as functional, no hold check at 7 ``scan_out`` pins
     - shift setup +21.827 ns (both clocks at 50 ns, no exception), hold +0.051 ns at ff, ``scan_out`` hold +0.894 ns; the same in the ECO revision
     - met
   * - West edge, ``seg*`` inputs
     - 5.0 ns input delay
     - setup +4.269 ns, hold +0.272 ns; +3.748 ns, +0.273 ns
     - setup +4.148 ns, hold +0.239 ns; +3.628 ns, +0.239 ns
     - met
   * - East edge, ``evt_*`` outputs
     - 5.6 ns output delay
     - setup +3.893 ns, hold +0.445 ns; +3.372 ns, +0.445 ns
     - setup +3.885 ns, hold +0.354 ns; +3.366 ns, +0.354 ns
     - met
   * - North edge, ``reg_*``, ``rst_*``, ``scan_*``
     - 9 ns input and output delay against ``clk_reg``, ``scan_out`` within one ``clk_reg`` period in functional mode
     - setup +0.058 ns (``scan_out[7]``, crossing bound), +0.339 ns (``rst_reg_n``), +7.595 ns (``reg_*``); hold +0.136 ns; ECO the same but +0.064 ns
     - setup +6.523 ns (``scan_out[7]``, 20 ns bound), +6.477 ns (``rst_dfs_n``), +4.427 ns (``scan_*`` inputs), +7.651 ns (``reg_*``); hold +0.116 ns; ECO the same
     - met
   * - Port-register skew
     - within 500 ps of the mean arrival (``clk_reg`` 600 ps)
     - 0.289 ns (``clk_dfs``), 0.354 ns (``clk_reg``); the same
     - 0.279 ns, 0.315 ns; 0.280 ns, 0.315 ns
     - met
   * - Clock-pin slew
     - at most 150 ps at tt
     - 128.7 ps; the same
     - 130.1 ps; 130.1 ps
     - met
   * - Port buffers
     - a buffer at every switching port
     - 0 ports meet logic without a buffer
     - the same
     - met
   * - Slew, capacitance, fanout
     - 1.0 ns (constraints) and the Liberty limits
     - no miss; SRAM inputs up to 0.766 ns at ss
     - no miss; switching SRAM inputs at most 0.096 ns at ss (base), the same (ECO)
     - met
   * - Throughput
     - one sample a cycle a lane
     - 2.000 a cycle, 153.6 and 160 Msps
     - the same
     - met
   * - Pulse latency
     - fixed, at most 24 cycles, the same in both revisions
     - 20 cycles, spread 0
     - the same
     - met
   * - Size
     - 37,000 cells estimated, about 71,000 planned, at most 74,000; ``CORDIC_ITERATIONS`` 10 to 14
     - 10 iterations, 70,035 logic cells, 87,769 placed with taps and fill
     - 10 iterations, 70,035 logic cells, 86,377 placed with taps and fill
     - met
   * - Outline
     - rectangle 1.6:1, long side east to west, 45% starting utilization
     - 2,861.52 x 1,788.45 um, 1.6:1, 49.7% final
     - the same outline, 49.7% final
     - met
   * - Layers
     - met1 to met5, power grid on met4 and met5
     - as specified
     - as specified
     - met
   * - Routing, DRC, LVS, antennas
     - no violation
     - 0 router violations, 0 DRC markers, LVS clean, no antenna violation
     - the same in both revisions
     - met
   * - Static IR drop
     - 3% a rail, analysed with 5 mW a macro
     - 0.211% (3.80 mV); 0.216% (3.88 mV), estimates
     - 0.210% (3.79 mV); 0.215% (3.87 mV), estimates
     - met
   * - Power
     - recorded
     - power total 110.8 mW on the workload at tt, clock network 13.7 mW, SRAMs 59.6 mW with the 5 mW a macro; 113.9, 14.2 and 60.6 mW (estimates)
     - power total 110.9 mW, clock network 13.7 mW, SRAMs 59.6 mW with the 5 mW a macro; 113.9, 14.3 and 60.6 mW (estimates)
     - recorded
   * - Scan and clock gating
     - full scan, clock gating throughout
     - 8 chains, 7,502 flops, flushed on the final netlist
     - the same, flushed on both final netlists
     - met
   * - ECO change count
     - at most 4% of the frozen standard cells, all rounds
     - 40 of 87,769 (0.05%), all resized
     - 56 of 86,377 (0.06%): 48 resized, 8 added, none moved or removed
     - met
   * - Frozen function, macros, pins, outline
     - unchanged by the ECO
     - 0 changes each, final netlist equal to the frozen netlist and RTL
     - 0 changes each (logic, pins, pin order, outline)
     - met
   * - RTL against netlists
     - equivalence and the bench on the netlists
     - pass
     - pass
     - met
   * - Coverage and mutants
     - 90% of lines and branches; 85% of mutants, 70% in control
     - 97.8% and 97.2%; 100% and 90%
     - the same RTL and figures
     - met
   * - Hand-off constraints
     - plain SDC that a stock timer reads with the hand-off files
     - 3,167 port-path endpoints and 78 port-group slacks equal to sign-off within 1 ps in stock OpenSTA, both revisions
     - plain SDC for 2 modes and 3 corners, 48,920 port-path endpoints (shift mode now times every port) and 78 port-group slacks equal to sign-off within 1 ps in stock OpenSTA, both revisions
     - met
   * - Sign-off
     - SIGNOFF PASS at every target, own checks passing
     - SIGNOFF PASS, 8 and 7 own checks
     - SIGNOFF PASS, 9 and 8 own checks
     - met

Timing on paths that touch an SRAM, and the power and IR-drop figures, are
estimates, because the macros' only view is typical and the block drives
their inputs beyond its tables, by much less than in release 1.1
(integration notes, section Figures that rest on the SRAMs' views).

Repeated build
~~~~~~~~~~~~~~

Builds repeat at a fixed thread count. Run repeat-2 built release 1.2's
base revision a second time from the same inputs at 8 threads. Every
database equals release-5's byte for byte from synthesis to the final
routed database, except the placed database, where one flop is mirrored
the other way (an ``optimize_mirroring`` tie). The clock tree stage mirrors
again, and every later database is equal. The ECO rounds were not built
twice, and GDS files differ in their date records.

Release 1.1
-----------

Release 1.1 is commit ``b1400ad``, built by run release-3. It keeps the
RTL, the synthesized netlist's function, the outline, the macros' places
and the pin order of release 1.0.1, and rebuilds the implementation from
placement on. Its frozen design was release-3's base revision. Release 1.2
supersedes it.

Changes
~~~~~~~

The flow builds both clock trees itself (specification, section Clock
trees). Every register hangs on a leaf below its clock gate, and an H-tree
over the band between the macro rows feeds the gates, the ungated leaves
and the SRAM pin buffers, balanced at the slow corner. Clock gates left on
long tap nets get a buffer beside them, the port registers of both clocks
are brought toward their clock's mean, and the setup repair after the tree
works to a margin of 0.3 ns for the ECO revision. The data repairs no
longer use ``clkbuf`` cells. The routed repair routes each pass in a
session of its own and starts again from the pass's unrouted database on
DRT-1231. The flow's clock check counts clock pins only, with its stop on.
The new clock plan was reviewed against the requirements, and the six
cases found are rows C1 to C6 of the design review.

Build
~~~~~

Both revisions are signed off. Run release-3 built both from a clean
checkout of ``b1400ad`` with one ``make -j3 signoff eco-report
SIGNOFF_ARGS=--record`` (8 threads, 4 in the ECO sessions). Its first
sign-off step failed on a stale row of ``signoff/pending`` (the ``clk_reg``
port-skew row of the development build, which now passes). The checkout
was therefore moved to ``57bb0c1``, which only empties that list, and the
same command was run again. No flow stage ran again, and it ended SIGNOFF
PASS for ``petrolia_dfs`` (base, 76.8 MHz) and for ``petrolia_dfs_eco``
(ECO, 80 MHz), with every own check passing (``signoff.sh: 18 passed, 0
failed``). ``signoff run --release`` then passed on both configurations in
the same checkout, with the lock and record checks. The netlist freeze
moved to release-3's base database. The run record `Clock trees from the
registers up <../runs/trial_clock_rebuild.rst>`_ gives the attempts that
led to it.

Goals
~~~~~

The goals of release 1.1 were measured by ``scripts/clock_goals.py`` (run
by ``make signoff``) and the flow's clock table on the routed, extracted
base revision.

.. list-table::
   :header-rows: 1

   * - Goal (release 1.1)
     - Release 1.0.1 (release-2, ``5ebf167``)
     - Release 1.1 (release-3, ``b1400ad``)
     - Status
   * - ``clk_dfs`` register arrivals at ss within 1.0 ns, mean no later than release 1.0.1's
     - 3.511 to 6.290 ns (2.779 ns), mean 4.269 ns
     - 2.972 to 3.838 ns (0.866 ns), mean 3.436 ns
     - met
   * - At most a quarter of the clock buffers (801 ``clkbuf`` cells)
     - 3,206 base (1,196 of them in the clock network), 3,204 ECO
     - 791 base, 794 ECO (the ECO's sizing turned three data buffers into ``clkbuf`` cells); the clock network also holds 155 clock delay cells
     - met
   * - At most a quarter of the hold delay cells (484 base, 481 ECO)
     - 1,939 base, 1,927 ECO
     - 287 base, 287 ECO
     - met
   * - Clock network power and power total at tt below release 1.0.1's
     - clock network 17.07 mW and total 114.66 mW base, 17.76 and 117.90 mW ECO
     - clock network 13.67 mW and total 110.81 mW base, 14.22 and 113.89 mW ECO
     - met
   * - ECO setup at 12.5 ns at ss at least +0.100 ns in both modes, changes within 4%
     - +0.031 ns func, +0.097 ns shift, 83 cells (0.09%)
     - +0.064 ns func and shift (the ``scan_out[7]`` budget; register to register +0.153 ns), 40 cells (0.05%)
     - missed
   * - SRAM clock pins at their planned lead (0.3 ns at ss, scaled by the mean latency at tt and ff) within 0.15 ns
     - -0.543 to +0.560 ns at ss
     - -0.403 to -0.233 ns at ss, -0.223 to -0.078 ns at tt (plan -0.167 ns), -0.142 to -0.036 ns at ff (plan -0.110 ns)
     - met
   * - Every check of ``make signoff`` passing for both revisions, with the own checks
     - SIGNOFF PASS on both
     - SIGNOFF PASS on both, 8 and 7 own checks passing
     - met

Other figures of release-3's base revision, with release-2's in
parentheses: setup at 13.0208 ns +0.058 ns (+0.013 ns), register to
register +0.512 ns (+0.272 ns); hold +0.185, +0.087 and +0.037 ns at ss, tt
and ff (+0.319, +0.031, +0.032 ns); port-register skew 0.289 and 0.354 ns
(0.495 and 0.193 ns); clock-pin slew 128.7 ps (136.8 ps); 87,769 placed
cells (90,027); IR drop 0.211% (0.215%). The setup goal at 12.5 ns is the
one miss. After the ECO the worst path in both modes is the ``scan_out[7]``
budget, a port path that the clock period does not move and that the ECO's
sizing did not reach.

Release 1.1's figure for every target of the specification stands beside
release 1.2's in the table of section Targets of releases 1.1 and 1.2.

Release 1.1 fails the SRAM pin check of release 1.2, which holds every
switching SRAM input, the clock pins included, to 0.15 ns at ss: 299 of
its 313 switching inputs miss it in each mode of both revisions.

Release 1.0.1
-------------

Release 1.0.1 is commit ``5ebf167``, built by run release-2. It has the
design of release 1.0 and three changes:

- The placement stage no longer aborts. Release 1.0's scan stitch could
  destroy a net twice, and a clean build of it aborted there with a double
  free and then passed when started again.
- The hand-off constraints are plain SDC for each mode and corner, which a
  stock timer reads with the hand-off netlist, Liberty and SPEF alone.
- ``make signoff`` reports the slews and loads at the SRAM pins against the
  macros' tables.

Both revisions were signed off. Run release-2 built both from a clean
checkout of ``5ebf167`` with one ``make signoff`` (8 threads, 4 in the ECO
sessions), which ended SIGNOFF PASS for ``petrolia_dfs`` and
``petrolia_dfs_eco`` with the project's own checks passing on each, and
``signoff run --release`` then passed on both configurations. Its frozen
design was release-2's base revision. Release 1.1 supersedes it. The run
record gives release 1.0.1's figure for every target of the specification.

Release 1.0
-----------

Release 1.0 is commit ``3656600``, built by run release-1, which ended
SIGNOFF PASS for both revisions. Its placement stage can abort with a
double free in the scan stitch, so it needs release 1.0.1's fix to build
reliably. ``make check-dead-drivers`` replays the stitch's removal of the
tie-off and buffer cells in the visiting order that crashed it.
