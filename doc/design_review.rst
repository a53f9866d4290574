Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. A second reading of the plan added five
cases (S1 to S5). The clock trees of release 1.1 were read the same way, by
a reviewer who got only the requirements and the specification, and added
six cases (C1 to C6). The constraints of release 1.1 were read against the
requirements and the timing plan by another reviewer who had no part in
them. One case was known before that reading (K1), and the reviewer added six
(K2 to K7), each shown in stock ``sta`` on release-3's base revision. The
gated SRAM clocks of release 1.3 were read against the requirements by a
reviewer who had no part in them, on the RTL and on the placed and clock
tree databases of their first builds, and added seven cases (G1 to G7).
The specification, interface, integration notes, RTL and model of release
1.3 were then read once more against the requirements' function, working
cases by hand without simulation, which added three cases (F1 to F3). F1
and F2 change the netlist's function, so their fix waited for release 1.4.
Release 1.4's grouper rules, model and RTL were read against the
requirements by a reviewer who had no part in them, working cases by hand,
on the model and in a simulation of the record writer and grouper alone,
which added ten cases (J1 to J10).
Each row gives the failing case, the fix that the specification carries,
and the test or run that covers it. Testbench runs are named by their
``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Very short pulses on both lanes (valid alternating 1 and 0) would close one record a cycle, overflow the writer's FIFOs and starve register reads of the record memory.
     - Pulses narrower than ``max(MIN_WIDTH, 8)`` are dropped and counted, so each lane records at most one pulse in nine cycles and the writer needs at most two port cycles in nine. The grouper's read pointer has a wrap bit and counts overwritten records.
     - ``short_pulses``: alternating valid with a strong signal on both lanes and register reads in flight. ``DROPPED0`` and ``DROPPED1`` exact, ``FIFO_OVERFLOWS`` 0, every read acknowledged.
   * - R2
     - high
     - Two CORDIC iterations a stage and a one-stage multiply by 1/L need 8.1 to 11.3 ns against about 10.3 ns of logic at 12.5 ns, and the latency can't change in the ECO.
     - The frequency stage has two cycles with the reciprocal in a register, the event leaves from one output register at the east edge, and adders are parallel-prefix. The total is 20 cycles at the 10 iterations built (21 at 11 or 12, 22 at 13 or 14).
     - Placed timing at the slow corner against 12.5 ns in the trial netlist, and the testbench's ``pulse_latency_cycles`` figure.
   * - R3
     - medium
     - A stage budget of 11.5 ns left out the 5% data derate, the scan flop's setup and its clock-to-output delay.
     - The stage budget is derived as 10.3 ns at 12.5 ns (10.8 ns at 13.02 ns) in the specification's timing plan.
     - Placed timing report of the trial netlist.
   * - R4
     - medium
     - FIT0 and PR0 to PR2 in the north row need 2,709 um with channels, wider than a core sized for 0.45 mm2 of cells.
     - PR2 moves to the south row, so the north row holds 1,846 um of macros and the south row 2,123 um.
     - Floorplan script and picture, and the floorplan check in CI.
   * - R5
     - medium
     - Port 1 pins of the record and burst macros face the core edge with no access, so their tie-offs can't be routed.
     - A 25 um channel under a hard placement blockage runs along every macro's outer face and at the row ends.
     - Routed database with no open tie nets, and the sign-off routing check.
   * - R6
     - medium
     - West and east pins beside the corner macros face a macro's side and can't reach their registers.
     - West and east pins lie only within the middle band's span.
     - Floorplan check in CI, which holds the pin ranges.
   * - R7
     - medium
     - A 32-bit fit window word can't hold a 24-bit power and a 16-bit frequency. If the fit adds a full-width sample and subtracts a shorter stored one, S0 and S1 drift without bound.
     - The frequency is rounded once to 16 bits, and that value serves the memory write and both sums. The power is stored rounded to 16 bits.
     - ``fit_drift``: a long run whose slopes are compared with a model that sums the window directly.
   * - R8
     - medium
     - A reset of one domain during a register transfer lets the other domain complete a cut transfer, acknowledge during reset, or repeat it after release.
     - Either reset clears the handshake registers of both domains through its own synchronizer in each. The interface document gives the outcome of a reset in every phase.
     - ``dfs_reset``, ``reg_reset`` and ``reset_sweep``: each reset alone and both together at minimum length in every cycle of a transfer, and an access in the first cycle after each reset.
   * - R9
     - medium
     - A one-cycle valid gap inside a long chirp splits it into two records, so the width score fails and the radar is missed.
     - Cut records are flagged, a pulse that opens within ``CONT_GAP`` cycles of a recorded cut pulse is a continuation, and the grouper joins the two before grouping.
     - ``gaps``: valid gaps inside chirps give one burst entry a burst and the detect event.
   * - R10
     - low
     - After a lag change, samples taken at the old lag reach the fit after the restart and give a wrong slope.
     - The lag travels with each sample, and the fit restarts when the first sample at the new lag reaches it.
     - ``lag_change``: lag changes mid-stream, compared with the model.
   * - R11
     - low
     - At 80 MHz, a reset of ``clk_dfs`` alone restores the 76.8 MHz time settings without software knowing.
     - ``DFS_RESET_SEEN`` in the ``clk_reg`` domain records the reset, and lane enables reset to off.
     - ``dfs_reset``: status read after the reset, and no event until the lanes are enabled again.
   * - R12
     - low
     - The exact 76.8 MHz period, 13.020833 ns, lies above the specification's 13.0208 ns.
     - The SDC and design.json write 13.0208 ns.
     - ``signoff run --early`` in CI.
   * - S1
     - high
     - The mean slope summed from the pulse's first sample includes windows that still hold noise, which add exactly the frequency step to the slope sum. A chirp falling from +30 to +20 MHz after noise at 0 is reported with a rising slope.
     - Only slope-valid samples (sample ``L + 255`` of the pulse onward, with a full fit window) are summed, and the mean divides by their count. A pulse without any is flagged short, carries its last slope and is screened out of bursts.
     - ``mean_slope``: off-center falling and rising chirps, compared with the model.
   * - S2
     - high
     - Every Wi-Fi packet above the power threshold became a pulse and a one-chirp burst, so 256 burst entries filled in seconds on a busy channel and radar bursts fell out of the 12 s window.
     - Records are screened by width and slope before grouping, and ``SCREENED`` counts the rest. When the memory is full, the oldest burst is overwritten and ``BURSTS_LOST`` counts it.
     - ``screen``: a busy channel of flat packets with radar bursts, then enough bursts to wrap the memory.
   * - S3
     - medium
     - A ``clk_dfs`` reset during a register access left open whether the front end drops the transfer and hangs the requester or repeats it.
     - A request still high and not acknowledged when both resets have ended is carried out afresh and acknowledged once. An acknowledged access is not repeated.
     - ``reset_sweep`` and ``dfs_reset``.
   * - S4
     - medium
     - The asynchronous clear of one domain's handshake registers by the other domain's reset could cut a live register write into a partial load, or upset the logic that drives ``reg_ack``.
     - Each reset crosses into the other domain through a two-flop synchronizer and clears the handshake there synchronously. The minimum reset length of 4 ``clk_reg`` cycles covers it.
     - ``reset_sweep``, and the sign-off crossing check, which holds every reset crossing to the synchronizer scheme.
   * - S5
     - medium
     - A continuation whose first piece was dropped as too narrow was joined to an earlier, unrelated chirp of the lane.
     - A pulse is a continuation only after a recorded cut piece of the same lane, and joins happen only within one lane.
     - ``continuation``: a chirp whose first five samples are cut off by a gap, against a true continuation.
   * - C1
     - high
     - A leaf of 32 clock pins within 300 um needs 500 to 650 um of wire, which gives 154 to 196 ps of slew at the typical corner from a ``clkbuf_16``. A clock gate that drives branches spread over 900 to 1,500 um gives them 0.92 to 1.44 ns at the slow corner, over the constraints' 1.0 ns.
     - Leaves hold at most 28 pins within 260 um. A gate whose leaves are more than six or spread over more than 520 um drives them through a ``clkbuf_16`` beside it and a level of branches. The routed repair splits every leaf whose register pins exceed 130 ps at the typical corner, and the flow's clock check stops the build on a clock pin over 150 ps. The SDC sets no clock-path slew limit, so the clock pins are held to 150 ps at the typical corner as before.
     - The flow's clock table at 8_repair at three corners, and sign-off's clock slew and slew checks.
   * - C2
     - high
     - The timing plan counted 0.05 ns of clock OCV. With 5% derate on a tree about 3.5 ns deep at the slow corner, registers in different quarters pay about 0.34 ns below their common point, which leaves 10.0 ns of logic, not 10.3 ns.
     - The timing plan now counts 5% of the launch and capture latency below the common point, 0.34 ns at most.
     - Setup at 12.5 ns in the sign-off of both revisions, which applies the derate.
   * - C3
     - medium
     - The balance leaves a sink alone from 0.15 ns early to 0.3 ns late, and measures the SRAM pins against the sinks' percentile, not the register mean, so an SRAM pin can end with no lead at all. The lead also shrinks with the corner, to about 0.6 at typical and 0.4 at fast of the slow-corner figure.
     - The SRAM pins are balanced in a step of their own after the registers, against the register mean, to 0.3 ns at the slow corner within 0.05 ns. The plan is 0.3 ns at the slow corner, scaled at the other corners by the mean latency, within 0.15 ns at each.
     - scripts/clock_goals.py on the clock table at 8_repair, at every corner.
   * - C4
     - medium
     - With output delays counted from the ``clk_dfs`` pin, the tree's 4.3 ns latency leaves the east outputs 0.8 ns.
     - No change. The constraints count every port budget from the mean clock arrival of this layout's registers, and the port registers are kept within 0.4 ns of that mean. The timing plan says so.
     - Sign-off's port budget and port skew checks.
   * - C5
     - low
     - An H-tree of quarters over the whole core puts 32 of its 64 taps over the macro rows, where 16 tap buffers must move about 200 um to legal rows.
     - The H-tree covers only the band between the macro rows. The SRAM pin buffers hang on the band's edge taps.
     - The clock tree stage's log and the clock table at CTS.
   * - C6
     - low
     - Port 1 of the record and burst macros is tied off, yet its ``clk1`` gets a pin buffer, five buffers that serve no function.
     - Release 1.3 gates every SRAM clock pin in the wrappers. The unused ``clk1`` is driven by a clock gate beside the pin, in place of the buffer, and is clocked only in the cycle after a read, with ``csb1`` held high. It is not tied, because the timer counts a tied clock pin as an unclocked register pin.
     - The power goals report of ``make signoff`` (SRAM Liberty power of both revisions) and the clock table's 14 SRAM pins.
   * - K1
     - high
     - The crossing bound from the ``clk_dfs`` registers ended at the clock ``clk_reg``, so it also caught the path from the last flop of every ``clk_dfs`` chain to its ``scan_out`` pin, which is timed against ``clk_reg``. It outranked the 20 ns ``scan_out`` bound in both modes, which held ``scan_out[7]`` to 3.12 ns from its flop (+0.058 ns in release 1.1's base revision), and its hold exception removed the hold check of those seven ``scan_out`` pins in shift mode.
     - The crossing bounds apply in functional mode only, where the clocks are asynchronous, and end at the registers and clock gate enables of the other clock, never at a clock. Shift mode has no exception between the clocks.
     - The port-bindings check of ``make signoff`` on both revisions, in both modes at every corner, which fails on release-3's hand-off (run constraints-1).
   * - K2
     - high
     - A bound that ends at the other clock's registers misses the enables of the 19 ``clk_dfs`` clock gates that ``clk_reg`` registers drive, since the timer does not count a clock gate as a register. Those paths were timed as synchronous, 4.9 ns short at the slow corner.
     - The bounds end at the enable pins of the other clock's gates as well as at its registers.
     - Run constraints-1: at the slow corner every one of the 332 paths from ``clk_reg`` to ``clk_dfs`` and the 41 the other way is bound by a path delay.
   * - K3
     - medium
     - Timed as the in-phase clocks that they are, shift mode checks hold on the functional crossings. On release-3 nine synchronizer inputs fail at the fast corner, by up to 0.197 ns, although their value is of no use during shift.
     - No change to the constraints. Both clocks come from the tester in phase, so the paths are timed, and the shift-hold stage repairs them with delay cells on the synchronizer inputs, which the 12.5 ns crossing bound of functional mode allows for.
     - Hold in shift mode in the sign-off of both revisions.
   * - K4
     - medium
     - With the reset bounds in functional mode only, shift mode times the reset ports into ``clk_dfs`` as in-phase paths. On release-3 the removal check at the ``clk_dfs`` reset synchronizer fails by 0.54 ns at the fast corner. The tester holds both resets during shift.
     - As K3. The paths are timed and repaired, because a crossing bound belongs only where the clocks are asynchronous.
     - Hold and removal in shift mode in the sign-off of both revisions.
   * - K5
     - medium
     - The reset ports' 12.5 ns bound into ``clk_dfs`` counted from the ``clk_reg`` edge, so it held the 9 ns outside the block and the 2.67 ns mean arrival of ``clk_reg`` to which the port budgets are referred, and left 0.83 ns inside. ``rst_reg_n`` to its ``clk_dfs`` synchronizer met it by 0.339 ns.
     - The bound is 21.5 ns from the ``clk_reg`` edge, so that the path inside the block gets 12.5 ns less the mean arrival, as the other crossings do.
     - The port-bindings check, which expects the reset ports' worst path into ``clk_dfs`` to be bound by 21.5 ns.
   * - K6
     - low
     - ``scan_en`` was held by case analysis in both modes, so no path from it was timed, although the scan ports are timed in shift mode.
     - Shift mode no longer holds ``scan_en``. The scan and functional data inputs of the flops carry no condition on it, so every other path of shift mode is timed as before.
     - The port-bindings check, which expects a setup and a hold check on ``scan_en`` in shift mode.
   * - K7
     - low
     - The SRAMs' 10% derate covered their read delay only. Their setup and hold times are timing checks, which the derate of cell delays does not reach (setup 0.103 ns and hold 0.056 ns at ``addr0`` as released, 0.113 and 0.062 ns with the derate).
     - The constraints derate the macros' checks by 1.10, late for setup and early for hold.
     - Sign-off timing of both revisions, and the SRAM timing table of ``scripts/sram_pins.py``.
   * - G1
     - high
     - A port whose clock stops right after an access keeps the accessed row open, with its sense amplifier or write driver on, until its next rising edge, because the macro's control logic opens the row while the clock is low from the select registered at the rising edge. With the first gated wrappers, a fit window's write port then wrote the word whose row the read port still held: in a simulation of the fit unit with a monitor of the macro's rows and 10% empty sample cycles, 160 of 18,006 writes did so, and none with free clocks.
     - Each gated port also gets the rising edge after every access, from a register without reset, so that the row closes as it did with free clocks, after a reset in mid-access too.
     - ``tests/sram_clocks`` in CI, which checks every access for its closing edge. It fails on the wrappers without the closing edge (3,248 missing edges) and passes on the present ones.
   * - G2
     - medium
     - The wrapper's ``sdlclkp_1`` drove each SRAM clock pin with 0.186 to 0.207 ns of slew at the slow corner on the first clock tree, over the 0.15 ns that the SRAM pin check holds every switching SRAM input to.
     - The flow gives the gate of every SRAM pin ``sdlclkp_4`` before it places the gate beside the pin.
     - The SRAM pins check of ``make signoff`` on both revisions.
   * - G3
     - medium
     - The SRAM balance left ten pins up to 0.122 ns late for three rounds, one of them 0.162 ns from the planned lead, because it looked for an earlier branch only when a pin needed less than no delay, ignoring the chain's own ``clkbuf_16``. Release-5's balance stalled the same way.
     - The balance measures the chain's ``clkbuf_16`` and its net, and feeds a pin that stays late behind it from an earlier branch.
     - The clock goals report of ``make signoff`` (SRAM pins against the plan at every corner) and the tree stage's log.
   * - G4
     - low
     - A reset asserted between a read and its return clears the register that follows the read, so the read registers keep the older word, where free clocks would have captured the new one. The specification claimed the same read data as with free clocks.
     - No change to the RTL, since no unit uses read data after a reset without a fresh read. The specification says so.
     - ``tests/sram_clocks``, which cuts reads by a reset on every port, and the locked testbench's reset runs.
   * - G5
     - low
     - The specification kept the earlier freeze after the RTL changed: the RTL freeze called ``2bd7fa6`` the last commit that changed the RTL, the netlist freeze named an earlier commit and said the RTL stays as it is, and the floorplan section gave a ``clkbuf_16`` as the cell at an SRAM clock pin.
     - The RTL freeze, netlist freeze and floorplan sections were rewritten for release 1.3.
     - This document as released. No run covers it.
   * - G6
     - low
     - With the first gated wrappers, the five gates held shut by a constant enable got tie cells beside them in the pockets, and the floorplan check failed on the placed database.
     - The unused port's gate takes the registered read select, so it has no tie cell.
     - The floorplan step of CI.
   * - G7
     - medium
     - The closing edge's OR sits on the select path in front of each port 0 gate, and the gate's setup time is 0.44 ns against the macro's 0.11 ns at ``csb``. On release-6's tree the worst gate enable, at ``u_writer.g_memory[0]``, had +0.327 ns at 12.5 ns at ss against +1.174 ns at its ``csb``, and the tree stage's setup repair stopped at it.
     - No change to the RTL. The flow's repairs and the ECO rounds size the path. The closing term could instead drive the gate's test enable, since the cell latches the OR of both, but that pin would then carry function.
     - Sign-off timing of both revisions. In run release-6 the ECO revision's worst setup path at 12.5 ns ends at such an enable (``u_writer.g_memory[2]``, +0.285 ns), and the base revision's does not. In run release-7 the worst such enable has +0.344 ns at 12.5 ns (``u_scorer.g_memory[1]``, from the grouper's state), behind the worst path of the ECO revision (+0.277 ns, lane 1's slope mean).
   * - F1
     - high
     - A record is screened before its continuation is seen. At the reset register values, a 6,000-sample chirp with a one-cycle valid gap at sample 1,500 gives a cut first piece of 1,500 samples, which fails ``CHIRP_WIDTH_MIN`` (2,048) and is discarded. The second piece (4,499 samples, ``cont``) finds no open burst that ends with a cut chirp and opens a burst alone, so the entry's width field is 140 against 187 and matches none of the radar's other bursts. A gap anywhere in the first 2,048 samples does the same. Also, when chirp A keeps its cut flag because the piece after a gap five samples from its end is dropped, and chirp B 1 ms later is cut into 1,000 (screened) and 3,000 samples (``cont``), B's second piece is joined to A, because the grouper joins a continuation to any cut last chirp of the lane's open burst. The model does the same, and the cases that cut chirps lower ``CHIRP_WIDTH_MIN`` below their recorded first pieces, so no case sees it.
     - Release 1.4: a continuation joins only the open chirp of its lane, which is the chirp of the lane's most recent record if that record was cut. A cut chirp that fails the screen is held in flip-flops until the lane's next record joins or discards it, so the screen judges the joined chirp, and ``PIECES_DISCARDED`` counts the held pieces that no continuation followed (specification, section Grouper).
     - Run ``continuation``, first part, at the reset values: gaps within the first 256 + L samples, just below and at ``CHIRP_WIDTH_MIN``, near the end, two gaps in one chirp and a gap past ``CONT_GAP``, each in the first chirp of a burst of three whose entry is read back, and the second case above on both lanes. It fails on release 1.3's RTL.
   * - F2
     - medium
     - The long-pulse chirp radar sends 1 to 3 chirps of 50 to 100 us a burst at a repetition interval of 1,000 to 2,000 us, and 8 to 20 bursts in 12 s. Three 60 us chirps at 1.5 ms leave 110,592 cycles between chirps, over ``BURST_GAP`` (76,800), so each chirp opens a burst of its own. ``DETECT_COUNT`` 8 is then reached after three real bursts, and every entry's chirp count reads 1. No document derived the reset values.
     - Release 1.4 derives ``CHIRP_WIDTH_MIN``, ``CHIRP_WIDTH_MAX``, ``BURST_GAP`` and ``BURST_TIMEOUT`` from the waveform (3,072, 8,192, 160,000 and 168,192, specification, section Burst settings). They are the reset values, and one value holds at both clocks.
     - Run ``window``, first part, at the reset values, with only ``CTRL`` and ``DETECT_COUNT`` (4) written: four bursts a lane of 3, 2, 2 and 3 chirps at 1,000, 2,000, 1,000 and 2,000 us, in cycles of 76.8 MHz on lane 0 and of 80 MHz on lane 1, each burst with its own drawn width and band. Every entry's lane and chirp count is read back, and each lane's fourth burst raises a detect with count 4. On the RTL with release 1.3's reset values it fails: 14 entries against 8, with chirp counts of 1, and no detect.
   * - F3
     - low
     - The 80 MHz revision keeps the 76.8 MHz reset values, so ``WINDOW`` spans 11.52 s and the other settings in cycles or samples are 4% short in time. The documents gave no 80 MHz values.
     - The interface gives the value of every such register at each clock, and the integration notes say that the 80 MHz driver writes them after every ``clk_dfs`` reset.
     - The table in Petrolia-DFS interface, section Register values by clock, as released. No run covers it.
   * - J1
     - high
     - A continuation joined to the held piece runs the weighted mean, so a record takes about 45 cycles. Both lanes with 8-sample pieces cut by one-cycle gaps, each a continuation of the last, send two records every 9 cycles. In a simulation of the record writer and grouper alone, on a draft of the RTL that took about 41 cycles a record, the record memory overran at cycle 2,596 (34 us) and 915 of 2,400 records were lost, of both lanes, since the memory is shared. The same pieces without continuations, which the screen discards in a few cycles, lose none. Release 1.3 reached the same overrun once a piece of at least ``CHIRP_WIDTH_MIN`` samples had opened a burst, with a 68-cycle mean.
     - Open in release 1.4, which halves the mean's time. A join of a few cycles needs the held piece kept as width-weighted sums and one division when the chain is grouped, which changes the join's arithmetic. ``RECORD_OVERRUNS`` counts every lost record.
     - No testbench case. The review's simulation of the record writer and grouper alone showed it on the RTL, and the model has no overrun (row J8).
   * - J2
     - medium
     - A continuation joined to the last chirp of a burst is not screened again. A 12,000-sample chirped pulse cut at sample 4,000 passes with its first piece and takes an entry with width field 375, while the same pulse cut at sample 2,000 is held, fails as a whole and is counted in ``SCREENED``.
     - Stated in the specification, section Grouper. Removing a chirp from an open burst would need the previous last chirp's time, sign and count kept for each lane. Not changed in release 1.4.
     - No testbench case.
   * - J3
     - medium
     - The framer counts a piece's samples from its own start, so a piece narrower than 256 + L samples is short. A 6,000-sample chirp with a valid gap every 200 samples gives 30 short pieces, and the joined chirp is short and fails the screen, while the same chirp without gaps gives one entry.
     - Stated in the specification, section Grouper. Carrying the sample count across a continuation in the framer would remove it. Not changed in release 1.4.
     - No testbench case.
   * - J4
     - high
     - The long-pulse radar draws the chirp width for each burst, from 50 to 100 us. The scorer matches the width fields of the bursts' first chirps within ``WIDTH_TOL``, 8 units (256 samples) at reset, so 8 bursts of drawn widths almost never match, and the model gives 0 detects for 8 such bursts against 1 for equal widths.
     - ``WIDTH_TOL`` is derived from the waveform, 128 at both clocks, and it is the reset value (specification, section Burst settings).
     - Run ``window``, first part: each lane's four bursts have chirp widths of 50, 62.5, 75 and 87.5 us (lane 0) or 100, 87.5, 62.5 and 50 us (lane 1) and a drawn band each, and the fourth raises a detect at the reset values.
   * - J5
     - low
     - The specification said that a continuation's record arrives at most 65,535 samples after it opens and always finds its burst open. A pulse stays open after its width saturates, and a 200,000-cycle continuation finds its burst closed by age in the model.
     - The specification gives the real bound and what happens beyond it (sections Grouper and Burst settings).
     - No testbench case. The model shows it.
   * - J6
     - low
     - The order of steps left the age check out, and said that a record that is held closes no burst, while the RTL and the model close aged bursts for a continuation whose own burst has aged, whatever then becomes of the record.
     - The specification's order of steps has an Age step.
     - Runs ``continuation`` and ``window``, which match the model, and the model's time-ordered aging.
   * - J7
     - low
     - For a join of two short chirps the specification and the model took the weighted mean of the slopes, and the RTL takes the record's slope. No output shows the difference, since a short chirp fails the screen.
     - The specification and the model follow the RTL.
     - Not observable, so no case.
   * - J8
     - low
     - The model has no record overrun, so the rule that an overrun discards both held pieces has no reference and no case.
     - Open. The rule is specified, and the RTL drops both held pieces in the idle cycle after the record in hand and counts each once.
     - No testbench case.
   * - J9
     - low
     - The radar places each burst at random within its share of the 12 s, so two bursts can fall within ``BURST_GAP`` and merge into one entry, about once in 10,000 waveforms of 20 bursts.
     - Stated in the specification, section Burst settings.
     - None.
   * - J10
     - low
     - Interface wording: the overrun row still said "held" for records in memory, the ``BURST_TIMEOUT`` row did not say that the age must exceed it, ``PIECES_DISCARDED`` left out discards by an overrun, and the burst entry's timestamp did not say which piece of a cut first chirp gives it.
     - The interface is corrected.
     - None.
