# Petrolia-DFS

Petrolia-DFS is the radar detector for dynamic frequency selection (DFS) in a 5 GHz access point. It watches both 80 MHz segments of a 160 MHz or 80+80 channel for chirp radar and tells the MAC when the channel must be vacated. Each segment has a lane that turns samples into pulse records with a chirp slope and a center frequency, a shared grouper joins pulses into bursts, and a scorer raises a detect event when enough consistent bursts fall within a 12 s window. The block is one flat sky130hd design with seven SRAM macros. It is closed at 76.8 MHz (base revision) and then raised to 80 MHz by timing ECO rounds (ECO revision).

<img src="runs/images/release10_eco_routed.png" alt="Routed ECO revision, run release-10" width="400">

The routed ECO revision of run release-10 (commit `427c943`, drawn by `flow/image.py`, fill cells left out). The fit windows sit at the west ends of both macro rows, the pulse record and burst entry memories to the east, and lanes 0 and 1 in the upper and lower halves of the band between them. The SRAM pin cells line the macro faces, and the signal wiring is on met1 to met5.

## Results

Release 1.4, run release-10, commit `427c943`: one `make -j3 signoff eco-report SIGNOFF_ARGS=--record` in a clean clone with an empty build folder, then `signoff run --release` on both configurations. Later commits change only documents and run records. Every target of the specification is given with the sign-off's figure on extracted parasitics, at ss 1.60 V 100 C for setup, every corner for hold and tt for power.

| Target | Specification | Base, 76.8 MHz | ECO, 80 MHz | Status |
|---|---|---|---|---|
| `clk_dfs` setup | 13.0208 ns base, 12.5 ns ECO, 0.38 ns uncertainty, 5% OCV | +0.376 ns (grouper state to a burst memory's clock gate enable) | +0.294 ns on the same path | met |
| `clk_reg` setup | 20 ns (50 MHz), asynchronous to `clk_dfs` | +7.105 ns at a `clk_reg` register (`u_port.u_dfs_reset_sync`) | the same | met |
| Hold | 50 ps uncertainty, at ss, tt and ff | +0.206, +0.102, +0.051 ns | +0.206, +0.102, +0.051 ns | met |
| Modes | functional, and scan shift at 20 MHz, judged at every corner | shift setup +21.797 ns (both clocks at 50 ns, no exception), hold +0.051 ns at ff, `scan_out` hold +0.868 ns at ff | the same | met |
| West edge, `seg*` inputs | 5.0 ns input delay | setup +4.163 ns (ss), hold +0.231 ns (ff) | setup +3.642 ns, hold +0.232 ns | met |
| East edge, `evt_*` outputs | 5.6 ns output delay | setup +4.100 ns (ss), hold +0.388 ns (ff) | setup +3.577 ns, hold +0.388 ns | met |
| North edge, `reg_*`, `rst_*`, `scan_*` | 9 ns input and output delay against `clk_reg`, `scan_out` within one `clk_reg` period in functional mode | setup +6.606 ns (`scan_out`, 20 ns bound), +6.685 ns (`rst_*`), +4.558 ns (`scan_*` inputs), +7.924 ns (`reg_*`), all at ss; hold +0.093 ns (`rst_*`, ff) | the same | met |
| Port-register skew | within 500 ps of the mean arrival (`clk_reg` 600 ps) | 0.369 ns (`clk_dfs`), 0.130 ns (`clk_reg`), functional mode at ss | the same within 1 ps | met |
| Clock-pin slew | at most 150 ps at tt | 131.8 ps | the same | met |
| Port buffers | a buffer at every switching port | 0 ports meet logic without a buffer | the same | met |
| Slew, capacitance, fanout | 1.0 ns (constraints) and the Liberty limits | no miss; switching SRAM inputs at most 0.115 ns at ss (a clock pin), SRAM outputs at most 24.87 fF (limit 27.56) | the same | met |
| Throughput | one sample a cycle a lane | 2.000 a cycle, 153.6 Msps | 2.000 a cycle, 160 Msps | met |
| Pulse latency | fixed, at most 24 cycles, the same in both revisions | 20 cycles, spread 0 | the same | met |
| Size | 37,000 cells estimated, about 71,000 planned, at most 74,000; `CORDIC_ITERATIONS` 10 to 14 | 10 iterations, 70,766 logic cells, 86,954 placed with taps and fill | the same | met |
| Outline | rectangle 1.6:1, long side east to west, 45% starting utilization | 2,861.52 x 1,788.45 um, 1.6:1, 49.9% final | the same | met |
| Layers | met1 to met5, power grid on met4 and met5 | as specified | as specified | met |
| Routing, DRC, LVS, antennas | no violation | 0 router violations, 0 DRC markers, LVS clean, no antenna violation | the same | met |
| Static IR drop | 3% a rail, analysed with 5 mW a macro | 0.139% (2.49 mV), estimate | 0.140% (2.52 mV), estimate | met |
| Power, standard cells | recorded | 50.19 mW (clock network 12.95 mW, other 37.24 mW), estimate | 52.23 mW (clock network 13.48 mW, other 38.75 mW), estimate | recorded |
| Power, SRAMs from their Liberty | recorded | 4.83 mW, estimate | 5.02 mW, estimate | recorded |
| Power, standard cells and SRAMs | recorded | 55.03 mW, estimate | 57.25 mW, estimate | recorded |
| Scan and clock gating | full scan, clock gating throughout | 8 chains, 7,701 flops, flushed on the final netlist | the same | met |
| ECO change count | at most 4% of the frozen standard cells, all rounds | not applicable | 49 of 86,954 (0.06%), all resized, 33 of them moved | met |
| Frozen function, macros, pins, outline | unchanged by the ECO | not applicable | 0 changes each (logic, pins, pin order, outline) | met |
| RTL against netlists | equivalence and the bench on the netlists | pass | pass | met |
| Coverage and mutants | 90% of lines and branches; 85% of mutants, 70% in control | lines 97.9%, branches 97.1%; mutants 100%, control 80% | the same | met |
| Hand-off constraints | plain SDC that a stock timer reads with the hand-off files | 50,219 port-path endpoints and 78 port-group slacks equal to sign-off within 1 ps in stock OpenSTA | the same | met |
| Hand-off timing models | a model of each mode and corner that a stock timer reads | every port group's worst setup and hold slack of the 6 models within its derived range of flat timing, 78 slacks | the same | met |
| Sign-off | SIGNOFF PASS at every target, own checks passing | SIGNOFF PASS, 10 own checks | SIGNOFF PASS, 9 own checks | met |

Power is on the testbench's sustained workload at tt. The IR-drop analysis assumes 5 mW for every SRAM macro, 35 mW for the seven, on top of their Liberty power. The sign-off's power total includes that assumption, so its 90.03 mW (base) and 92.25 mW (ECO) are totals with the assumed 35 mW and not power that the block draws. Timing on paths that touch an SRAM, and the power and IR-drop figures, are estimates, because the macros' only view is typical (see Open, and the integration notes, section Figures that rest on the SRAMs' views).

## Status

Release 1.4 (commit `427c943`, run release-10) is the current release, and both revisions are signed off by one `make signoff` from a clean checkout and by `signoff run --release`. It changes the grouper for two faults in what the block decides (design review, rows F1 and F2): a continuation joins only its lane's open chirp, and a cut piece that fails the screen is held until its continuation arrives, so the screen judges the whole chirp. The grouper's settings and `WIDTH_TOL` are derived from the long-pulse chirp radar, and the block resets to them: `CHIRP_WIDTH_MIN` 3,072, `CHIRP_WIDTH_MAX` 8,192, `BURST_GAP` 160,000, `BURST_TIMEOUT` 168,192 and `WIDTH_TOL` 128, one value for both clocks (specification, section Burst settings). At the reset values each burst of that radar gives one entry with its exact chirp count. The [release notes](doc/release_notes.rst) give every release's commit, run, goals and changes, and the [run record](runs/release_1_4.rst) gives release-10's. The first build of release 1.4's grouper (run release-9, [record](runs/release_1_4_first.rst)) failed on two SRAM output pins and on the ECO revision's bench configuration, and both causes were fixed before release-10.

The RTL was frozen at commit `2bd7fa6`. It changed after freeze twice with the sign-off report as the reason (the constant registers that failed the rtl check, and the lag product's stages at 12.5 ns), once for the gated SRAM clocks of release 1.3, with release 1.2's power report as the reason, and once for release 1.4's grouper and reset values, with the reading of release 1.3's function as the reason (specification, section RTL freeze). The frozen design is the base revision that `make` builds from the flow and RTL of `427c943` (run release-10), and the ECO rounds start from its routed database (specification, section Netlist freeze). The ECO round scripts in `eco/` are unchanged since release 1.3.1 and ran on release-10's database as they stand.

### Drivers of releases 1.3 and 1.3.1

Releases 1.3 (`e35c9e8`) and 1.3.1 (`bc0443b`) have the grouper faults of rows F1 and F2, and row J4 holds for them too. A driver of those releases lessens them by writing, after every `clk_dfs` reset, the values below in place of the reset values, with every other register as the interface of its release gives it (release 1.3.1's interface, subsection "Register values for the long-pulse chirp radar").

| Register | 76.8 MHz | 80 MHz | What it does |
|---|---|---|---|
| `CHIRP_WIDTH_MIN` | 272 | 272 | every piece that is not short passes the screen, so its continuation is joined to it |
| `BURST_GAP` | 153,600 | 160,000 | chirps up to 2,000 us apart share a burst |
| `BURST_TIMEOUT` | 161,792 | 168,534 | no chirp that the gap admits finds its burst closed by age |
| `WIDTH_TOL` | 128 | 128 | bursts of different chirp widths match |

`scripts/old_driver_values.py` runs release 1.3's model, taken from the repository's history, on five cases at these values and at each clock: a chirp cut at sample 1,500, a continuation that release 1.3 joins to an earlier chirp, three chirps at 1.5 ms and at 2 ms, and eight bursts of drawn widths. All five group as the radar sends them, and all five fail at the reset values. The script feeds records to the model's grouper, not samples to the block, so it does not show what the framer makes of a real chirp. These values still leave a gap within the first 256 + L samples of a chirp, which gives a short first piece that the screen discards, and they admit chirped pulses from about 3.5 us wide into bursts.

Closed:

- The specification, interface and review table (`doc/`), the bit-accurate reference model (`model/`) and the twelve testbench runs, which all pass on the RTL and on the synthesized and final netlists, with a throughput of 2.0 and a fixed latency of 20 cycles. In release 1.4 the `continuation` run first plays cut chirps at the reset values, with a gap at every stretch of a chirp, and the `window` run first plays, at the reset values, four bursts a lane of 3, 2, 2 and 3 chirps at 1,000 and 2,000 us with drawn widths and bands, and checks each entry's chirp count and the detect at the fourth. Both parts fail on release 1.3's RTL.
- Mutants and coverage, both in CI. The rtl check passes.
- Release 1.4: one `make signoff` built and judged both revisions of `427c943` (run release-10), and `signoff run --release` passed on both configurations. The grouper holds cut pieces for their continuations, and the burst settings reset to the values derived from the long-pulse radar (design review rows F1, F2 and J4). Every own check passed, and no goal of releases 1.1 to 1.3 was missed (clock goals 0 of 16, power goals 0 of 8).
- Release 1.3: one `make signoff` built and judged both revisions of `e35c9e8`. The SRAM clocks are gated by access, and the read registers are clocked only when a read returns. The locked testbench passes on the RTL and on both netlists, and `tests/sram_clocks` (in CI) checks the gating. The constraints bind as the timing plan says, every switching SRAM input is within 0.15 ns at ss in both revisions, and the flow builds both clock trees itself and finishes on the routed database with a repair stage (`flow/repair_routed.tcl`).
- The 80 MHz ECO revision: two rounds in `eco/` on a copy of the frozen database (delay cells relieved on the worst paths, then sizing), signed off in release-10 with 49 resized cells (0.06%) and +0.294 ns of setup at 12.5 ns, the scripts unchanged since release 1.3.1.
- The shared flow code is mended (`insert_cell`, `set_repair_dont_use`, `pocket_boxes`, `macro_clock_pins`, one coverage function in `scripts/check_floorplan.py`), each stage checked against release-7's database byte for byte. The ECO's `drop_changed_wiring` is gone, since the incremental global route had already removed every changed net's wiring, and `remove_fillers` frees the pocket sites, but the round's legalization moves changed cells out of the pockets and blocks them while it runs, and no release-7 round placed a cell in one.
- The own checks on the final layout of each revision: pin order, four-state reset simulation, scan flush, SRAM power, the hand-off SDC, the timing models against flat timing in both modes, the port bindings and the SRAM pins, with the feed points and floorplan on the base.
- Every goal of releases 1.3, 1.2 and 1.1 (release notes). The flow's clock check counts the clock pins of registers, gates and SRAMs only, its stop is on, and release-7 passed it without help.
- The hand-off SDC of both revisions, read by a stock `sta` outside the checkout with the hand-off netlist, the kit's Liberty and the hand-off SPEF, gives the sign-off's slack at every port-path endpoint within 1 ps at every corner and in both modes (`scripts/handoff_sdc.py`).

Open:

- The grouper faults of rows F1 and F2 remain in releases 1.3 and 1.3.1 (see Drivers of releases 1.3 and 1.3.1).
- The bench's twelve runs take about 25 s together on an idle core, the `window` run 14.6 s of it, and the sign-off's `rtl_simulation_s` read 40.6 s in release-10, where both sign-offs and their tools shared the machine. The sign-off asks for under 40 s together.
- Release 1.4's grouper has three limits found by its review (rows J1 to J3): a long run of narrow cut pieces that continue each other, one every few cycles on both lanes, can overrun the record memory, since a join runs the weighted mean in about 45 cycles; a cut pulse whose first piece passes the screen alone is grouped whatever its whole width; and a chirp whose valid gaps lie less than 256 + L samples apart is never scored. The model has no record overrun, so the overrun rule for held pieces has no case (row J8).
- The long-pulse radar draws a chirp width for each burst (row J4). The width tolerance that release 1.4 derives for it, 128, makes the width test pass for nearly every pair of chirps that pass the screen. This rests on a vendor's description of the FCC test waveform, and the standard's section number was not confirmed here.
- Time-valued registers at 80 MHz (row F3). The 80 MHz revision keeps the 76.8 MHz reset values of its time-valued registers (`WINDOW` gives 11.52 s), which its driver must write after every `clk_dfs` reset (interface, subsection "Register values by clock").
- From the review of the gated SRAM clocks, not shown: the gates at the SRAM clock pins are left out of every clock slew repair, since each hangs on the `clkbuf_16` of its delay chain (their clock pins were within 150 ps at tt in release-7, as sign-off checks). A reset asserted within the setup window of a gate's latch could pass a runt pulse to a macro, whose contents no unit uses after a reset, and this was not simulated with timing. The macros' power between accesses is only what their Liberty states.
- The SRAM balance ends the tree stage with one pin 0.084 ns late, for which no earlier branch lies within 600 um (release-7; release-6 left four, up to 0.074 ns). After routing every pin is within the plan's tolerance.
- Shift mode checks hold between the two clocks and at the reset ports, although the tester holds the resets and the synchronizers' values do not matter during shift (design review rows K3 and K4). The shift-hold stage repairs these paths with delay cells.
- The placed database does not repeat exactly. Release-5 and repeat-2 differ in the orientation of one flop (`u_scorer.new_width[5]_reg`, FN against N), and repeat-1 and release-2 differed in one buffer's. In OpenROAD's public source, `optimize_mirroring` orders its candidates through a hash map keyed by net addresses and an unstable sort, so ties follow the heap of the session. The clock tree stage mirrors again, and every later stage repeats. The flow was not changed for it. Release 1.3.1's mended flow flips one such tie on release-7's inputs (`wire6378`, FS against S), as does a line of Tcl without effect, and its tree stage gives release-7's database. Two builds of the ECO rounds from release-7's frozen database at 4 threads are identical to each other and to release-7's (run eco-twice).
- The GDS writer puts the date into the GDS header records, so two builds' GDS files differ there.
- The sign-off counts 754 excepted endpoints in release-10's base (814 in release-7's, 772 in release-5's) against 1,508 in release-3 (13 exceptions against 14), because the crossing bounds now end at registers and gate enables and shift mode has none. The count was not broken down further.
- Port 1 of the record and burst macros is never selected, yet its `clk1` is clocked once a read (with `csb1` high) through a gate of its own, because the timer counts a tied clock pin as an unclocked register pin (design review row C6).
- The `p16` half of each fit window word is written but never read.
- `scan_out` is unknown in functional mode until a pattern has been shifted.
- Figures that touch an SRAM are estimates. The macros' only view is typical, and its tables cover input slews of 0.00125 to 0.04 ns. Release 1.4 drives the switching SRAM inputs at up to 0.115 ns at ss and 0.063 ns at tt, both at a clock pin, as release 1.3 did (release 1.2: 0.096 and 0.058 ns, release 1.1: 0.766 and 0.489 ns), still beyond the tables' last point, so every SRAM setup, hold and access time is extrapolated. The loads on the SRAM outputs (up to 24.87 fF in release-10) lie inside the tables. DRC density was not checked.
- Three of the 20 control mutants survive, each a lost reset (`u_lane1.u_frequency.partial_valid`, the output flop of `u_regs.u_reg_reset_sync` and `u_lane1.u_fit.fill`). The first two flops load a value that is held reset at the first clock edge inside a reset, so only a reset shorter than one clock period, which the specification does not allow, could show them. The fit's `fill` is loaded by the first sample after a reset, which always carries the restart, and nothing reads it before. Release 1.2's sign-off set this mutant aside by its rule for unused reads, and release 1.3's, with the fit window's read port gated, no longer does, nor does its proof decide it. No test was added for them, since the testbench is locked. Of the new gating, one drawn mutant (the fit window's closing edge on its read port inverted) is set aside by the sign-off's rule for a RAM's idle pins, and no mutant of it survives. In release 1.4 a fourth survives (16 of 20 caught, 80% against 70%): `state == ROUTE` stuck at 1 in the grouper's `join_start`, which makes the copy registers of a join load the same values again in cycles when no join reads them. It costs only clock power, and the sign-off's proof did not decide it. A first run also left lane 1's held-piece short flag stuck at 1 alive, and the `continuation` run now joins a cut first piece that is not short but narrower than `CHIRP_WIDTH_MIN` to a short continuation on both lanes, which catches it.
- The buffer trees of high-fanout nets (`build_buffer_tree`) still make their cells themselves, since they connect the loads before the buffer output and the shared `insert_cell` would reverse the output net's pin list.
- 51 of the 303 SRAM input drivers were placed rather than fixed in release-7's routed base database (32 after global route), 16 of them in pockets, and release-10 was not counted. The cause was not found. The ECO rounds keep every SRAM input driver out of their sizing, so the rounds' legalization cannot move one out of its pocket.
- The model check compares the worst slack of each port group, so an arc that sets neither worst of its group is not compared, and the functional reset's setup range is about 4 ns wide at ss (integration notes, section Hand-off views).
- What the sign-off reports as left out: the rtl check rests on 20,000 random cycles for 90 of 24,063 compare points in each revision, equivalence is compared with `scan_en` and `scan_mode` low and without `scan_out`, the SRAMs are black boxes in LVS, glitch power is left out, and the crossing search takes `scan_en` and the scan inputs as 0, so paths along the scan chains are not searched.

## Build and test

You need the machine's tools: `signoff` (the project's sign-off tool), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, with the sky130A PDK in `$PDK_ROOT` and OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME`.

CI runs `.ci/run`, which installs Icarus Verilog where the machine lacks it, checks the tools and then runs the test command:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`, the SRAM clock test (`scripts/sram_clocks.py`, Icarus Verilog), the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, the scan stitch check, and `signoff run --only size,structure,crossings,equiv,gatesim` on the placed database. It takes about 20 minutes on 8 threads.

| Target | Result |
|---|---|
| `make` | every stage of the base revision to the GDS, in `build/petrolia_dfs/` (about 1.5 hours on 8 threads); `ROUTED_REPAIR=0` leaves out the repair on the routed database, `CLOCK_CHECK_STOP=0` lets the flow go on past a clock-pin slew miss |
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `repair`, `final`, `gds` | one stage and those before it |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, plain SDC for each mode and corner, and pin table in `build/petrolia_dfs/handoff/` |
| `make eco`, `eco-report`, `eco-changes`, `handoff-eco` | the timing ECO rounds of the 80 MHz revision on a copy of the frozen routed database, in `build/petrolia_dfs_eco/`, their timing, change count and hand-off |
| `make signoff` | both revisions and their hand-off views, then `signoff run` and the own checks on each (`scripts/signoff.sh`), about 3.5 hours from a clean checkout with `make -j3` (release-10: 3 h 34 min); see below |
| `make report` | placed timing at 12.5 ns and 13.0208 ns |
| `make check-floorplan` | utilization, outline, macros, channels and their pockets, pin sides, chains, layers and the SRAM input drivers |
| `make power-sources` | `signoff/power_sources.toml` from the power grid stage |
| `make xcheck`, `make xcheck-synth` | four-state reset simulation of the RTL or the synthesized netlist |
| `make scan-flush` | shift through every chain of the placed netlist |
| `make check-dead-drivers` | the scan stitch's removal of the tie-off and buffer cells on the power-grid database, in the visiting order that crashed release 1.0 |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `python3 scripts/old_driver_values.py [--clock 80]` | release 1.3's model from history at the register values for drivers of releases 1.3 and 1.3.1 (add `--reset-values` to see the faults) |

With both revisions, `make signoff` judges them side by side in about an hour, each in a script of its own with 7 threads (`SIDE_THREADS`) and its log in `build/signoff/signoff_base.log` and `signoff_eco.log`, or one after the other with `SIDE_BY_SIDE=0`. `REVISIONS=base` or `eco` judges one. With both, it ends with the clock and hold figures of each revision against release 1.0.1 (`scripts/clock_goals.py`) and their power against release 1.2 (`scripts/power_goals.py`).

`NUM_THREADS` (default 8) sets the thread count of every OpenROAD stage, and runs repeat exactly only at a fixed count. A stage runs again when the content of its inputs changes, not their dates.

The own checks, run by `make signoff` on the final layout, cover what `signoff` does not measure: the feed points of the IR-drop analysis against the grid, the floorplan and scan targets, the pin order for hand-off, a four-state simulation of the final netlist in which no output is unknown after reset, a shift through every scan chain of the final netlist, the SRAM power figures from the sign-off's power report, the hand-off SDC timed in a stock `sta` against the sign-off's port-path slacks, each timing model timed as an instance under the hand-off SDC against flat timing (`scripts/timing_models.py`), and the constraint that binds each port group's worst path in both modes at every corner (`scripts/port_bindings.py`). They also report the slews and loads at the SRAM pins and the timing into and out of them, and hold the switching SRAM inputs to 0.15 ns at ss. The flow itself writes the clock-tree table and checks clock-pin slew at tt on the routed, extracted database (`flow/clock_check.tcl`), so that a miss shows before sign-off, and `scripts/eco_changes.py` counts the ECO rounds' changed cells against 4%. Each own check has been run once on a bad input and failed ([own checks on bad inputs](runs/own_checks.rst)).

## Documents

- [Specification](doc/specification.rst), with the floorplan, clocking and timing plan
- [Interface](doc/interface.rst): ports, registers and their outcomes
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Release notes](doc/release_notes.rst)
- [Runs](runs/runs.rst): the run table and a record of each run

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | self-checking testbench and behavioural SRAM models |
| `model/` | reference model and case generator |
| `tests/` | generated cases, the reset simulation bench and the SRAM clock test |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | Yosys, OpenROAD and KLayout scripts, one a stage |
| `scripts/` | the steps of `make ci` and `make signoff`, and the floorplan, pin order, feed point, SRAM power, hand-off SDC, port binding, SRAM pin, SRAM clock, reset, scan and scan-stitch checks |
| `signoff/` | sign-off configuration, the specification's limits, feed points and open items |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | run table, records and layout pictures |
