# Petrolia-DFS

Petrolia-DFS is the radar detector for dynamic frequency selection (DFS) in
a 5 GHz access point. It watches both 80 MHz segments of a 160 MHz or 80+80
channel for chirp radar and tells the MAC when the channel must be vacated.
Each segment has a lane that turns samples into pulse records with a chirp
slope and a center frequency, a shared grouper joins pulses into bursts, and
a scorer raises a detect event when enough consistent bursts fall within a
12 s window. The block is one flat sky130hd design with seven SRAM macros,
to be closed at 76.8 MHz and then raised to 80 MHz by timing ECO rounds.

![Routed layout of the ECO revision, run release-2](runs/images/release2_eco_routed.png)

The picture is the routed ECO revision of run release-2 (commit `5ebf167`):
the fit windows at the west ends of both macro rows, the pulse record and
burst entry memories to the east, lane 0 and lane 1 in the upper and lower
halves of the band between them, and the signal wiring on met1 to met5 (fill
cells left out).

## Release 1.1 (in progress)

Release 1.1 keeps the RTL, the synthesized netlist's function, the outline,
the macros' places and the pin order of release 1.0.1, and rebuilds the
implementation from placement on. The flow now builds both clock trees
itself (specification, section Clock trees): every register hangs on a leaf
below its clock gate, and an H-tree over the band between the macro rows
feeds the gates, the ungated leaves and the SRAM pin buffers, balanced at
the slow corner. The data repairs no longer use `clkbuf` cells, the routed
repair routes each pass in a session of its own and starts again from the
pass's unrouted database on DRT-1231, and the flow's clock check counts
clock pins only, with its stop on. A reviewer read the new clock plan
against the requirements, and the six cases found are rows C1 to C6 of the
design review.

Release 1.1 is not declared. No `make signoff` from a clean checkout has
been run with this flow, and the netlist freeze stays on release 1.0.1's
base database. The figures below come from the development build
trial-16: the flow of commit `e5d641d` from the clock tree stage on, on
trial-14's placement (whose stage is unchanged), with `signoff run` started
by hand on each revision (see [clock trees from the registers
up](runs/trial_clock_rebuild.rst)). trial-16 does not pass sign-off.

| Goal (release 1.1) | Release 1.0.1 (release-2, `5ebf167`) | trial-16 (`e5d641d`) | Status |
|---|---|---|---|
| `clk_dfs` register arrivals at ss within 1.0 ns, mean no later than release 1.0.1's | 3.511 to 6.290 ns (2.779 ns), mean 4.269 ns | 2.975 to 3.856 ns (0.881 ns), mean 3.328 ns | met in trial-16 |
| At most a quarter of the clock buffers (801 `clkbuf` cells) | 3,206 (1,196 of them in the clock network) | 766 base, 768 ECO; the clock network also holds 148 clock delay cells (914 cells in all) | met in trial-16 (`clkbuf` count) |
| At most a quarter of the hold delay cells (484 base, 481 ECO) | 1,939 base, 1,927 ECO | 281 base, 282 ECO | met in trial-16 |
| Clock network power and total power at tt below release 1.0.1's | 17.07 and 114.66 mW base, 17.76 and 117.90 mW ECO | 13.27 and 110.41 mW base, 13.81 and 113.49 mW ECO | met in trial-16 |
| ECO setup at 12.5 ns at ss at least +0.100 ns in both modes, changes within 4% | +0.031 ns func, +0.097 ns shift, 0.09% | -0.088 ns func (one endpoint in the lane 1 CORDIC), +0.230 ns shift, 83 cells (0.09%) | missed |
| SRAM clock pins at their planned lead (0.3 ns at ss, scaled by the mean latency at tt and ff) within 0.15 ns | -0.543 to +0.560 ns at ss | -0.456 to -0.209 ns at ss (one pin 6 ps outside), -0.244 to -0.076 ns at tt, -0.158 to -0.046 ns at ff | missed by 6 ps at ss |
| Every check of `make signoff` passing for both revisions, with the own checks | SIGNOFF PASS on both | base SIGNOFF FAIL (the `clk_reg` port-register skew, 0.727 ns against 0.6 ns, and the record of release 1.0.1's figures); ECO SIGNOFF FAIL (the same skew and record, and setup at 12.5 ns) | missed |

The base revision's other figures in trial-16: setup +0.207 ns at
13.0208 ns (release-2: +0.013 ns), hold +0.226, +0.083 and +0.028 ns at ss,
tt and ff, clock-pin slew 128.5 ps at tt, IR drop 0.211%, 87,725 placed
cells, and no router, DRC, LVS or antenna violation. The SRAM input slews
at ss reach 0.914 ns at a write enable (release-2: 0.991 ns); no change was
made for them yet. Of the own checks, trial-16 ran the pin order, the
four-state reset simulation, the SRAM pin report, the feed points and the
floorplan check on the base revision, and all passed. The scan flush, the
SRAM power and hand-off SDC checks, and every own check of the ECO
revision, were not run on it.

## Release 1.0.1

Release 1.0.1 is commit `5ebf167`. It has the design of release 1.0 and
three changes. The placement stage no longer aborts. Release 1.0's scan
stitch could destroy a net twice, and a clean build of it aborted there with
a double free and then passed when started again, so release 1.0
(`3656600`) needs this fix to build reliably. The hand-off constraints are
plain SDC for each mode and corner, which a stock timer reads with the
hand-off netlist, Liberty and SPEF alone. `make signoff` reports the slews
and loads at the SRAM pins against the macros' tables.

Both revisions are signed off. Run release-2 built both from a clean
checkout of `5ebf167` with one `make signoff` (8 threads, 4 in the ECO
sessions), which ended SIGNOFF PASS for `petrolia_dfs` (base, 76.8 MHz) and
for `petrolia_dfs_eco` (ECO, 80 MHz), with the project's own checks passing
on each revision. `signoff run --release` then passed on both
configurations in the same checkout, with the lock and record checks.
Release 1.0.1 is the signed-off release until release 1.1 is declared. The
commits after `5ebf167` belong to release 1.1, so you build release 1.0.1
by checking out `5ebf167` and running `make signoff` there. The
record [release 1.0.1 build](runs/release_1_0_1.rst) gives the run's lines
and what repeats, and [runs](runs/runs.rst) lists every run. Release 1.0's
record is [release build](runs/release.rst).

The table gives every target of the specification with the figure that
run release-2 measured (sign-off, extracted parasitics, ss 1.60 V 100 C for
setup, every corner for hold). Both columns come from commit `5ebf167`.

| Target | Specification | Base, 76.8 MHz (release-2, `5ebf167`) | ECO, 80 MHz (release-2, `5ebf167`) | Status |
|---|---|---|---|---|
| `clk_dfs` setup | 13.0208 ns base, 12.5 ns ECO, 0.38 ns uncertainty, 5% OCV | +0.272 ns register to register, +0.013 ns worst (the `scan_out[7]` budget) | +0.031 ns (lane 1 CORDIC), +0.097 ns at `scan_out[7]` | met |
| `clk_reg` setup | 20 ns (50 MHz), asynchronous to `clk_dfs` | +7.825 ns, worst at a `clk_reg` register | +7.825 ns | met |
| Hold | 50 ps uncertainty, at ss, tt and ff | +0.319, +0.031, +0.032 ns | +0.319, +0.073, +0.052 ns | met |
| Modes | functional, and scan shift at 20 MHz, judged at every corner | shift setup +0.013 ns, hold as functional | shift setup +0.097 ns, hold as functional | met |
| West edge, `seg*` inputs | 5.0 ns input delay | setup +3.277 ns, hold +0.229 ns | setup +2.756 ns, hold +0.229 ns | met |
| East edge, `evt_*` outputs | 5.6 ns output delay | setup +2.301 ns, hold +0.407 ns | setup +1.781 ns, hold +0.407 ns | met |
| North edge, `reg_*`, `rst_*`, `scan_*` | 9 ns input and output delay against `clk_reg` | setup +0.013 ns (`scan_out[7]`), +0.757 ns (`rst_reg_n`), +7.878 ns (`reg_*`); hold +0.072 ns | setup +0.097 ns, +0.757 ns, +7.878 ns; hold +0.072 ns | met |
| Port-register skew | within 500 ps of the mean arrival (`clk_reg` 600 ps) | 0.495 ns (`clk_dfs`), 0.193 ns (`clk_reg`) | 0.494 ns, 0.193 ns | met |
| Clock-pin slew | at most 150 ps at tt | 136.8 ps | 136.8 ps | met |
| Port buffers | a buffer at every switching port | 0 ports meet logic without a buffer | the same | met |
| Slew, capacitance, fanout | 1.0 ns (constraints) and the Liberty limits | no miss; sign-off names 0.712 ns at an SRAM address pin, and the SRAM pin report finds 0.991 ns at a write enable (`web0`) at ss | no miss; sign-off names 0.734 ns at an SRAM address pin | met |
| Throughput | one sample a cycle a lane | 2.000 a cycle, 153.6 Msps | 2.000 a cycle, 160 Msps | met |
| Pulse latency | fixed, at most 24 cycles, the same in both revisions | 20 cycles, spread 0 | 20 cycles, spread 0 | met |
| Size | 37,000 cells estimated, about 71,000 planned, at most 74,000; `CORDIC_ITERATIONS` 10 to 14 | 10 iterations, 70,035 logic cells, 90,027 placed with taps and fill | 70,035 logic cells, 90,062 placed | met |
| Outline | rectangle 1.6:1, long side east to west, 45% starting utilization | 2,861.52 x 1,788.45 um, 1.6:1, 50.2% final | unchanged (frozen check) | met |
| Layers | met1 to met5, power grid on met4 and met5 | as specified | as specified | met |
| Routing, DRC, LVS, antennas | no violation | 0 router violations, 0 DRC markers, LVS clean, no antenna violation | the same | met |
| Static IR drop | 3% a rail, 5 mW a macro | 0.215% (3.87 mV), estimate | 0.219% (3.95 mV), estimate | met |
| Power | recorded | 114.7 mW on the workload at tt, 59.6 mW in the SRAMs (estimate) | 117.9 mW, 60.6 mW in the SRAMs (estimate) | recorded |
| Scan and clock gating | full scan, clock gating throughout | 8 chains, 7,502 flops, flushed on the final netlist | flushed on the final netlist | met |
| ECO change count | at most 4% of the frozen standard cells, all rounds | | 83 of 90,027 (0.09%) | met |
| Frozen function, macros, pins, outline | unchanged by the ECO | | 0 changes each, final netlist equal to the frozen netlist and RTL | met |
| RTL against netlists | equivalence and the bench on the netlists | pass | pass | met |
| Coverage and mutants | 90% of lines and branches; 85% of mutants, 70% in control | 97.8% and 97.2%; 100% and 90% | the same RTL | met |
| Hand-off constraints | plain SDC that a stock timer reads with the hand-off files | plain SDC for 2 modes and 3 corners, 3,168 port-path endpoints and 78 port-group slacks equal to sign-off within 1 ps in stock OpenSTA | the same, 3,168 endpoints and 78 port-group slacks within 1 ps | met |
| Sign-off | SIGNOFF PASS at every target, own checks passing | SIGNOFF PASS, 8 of 8 own checks pass | SIGNOFF PASS, 7 of 7 own checks pass | met |

Timing on paths that touch an SRAM, and the power and IR-drop figures, are
estimates, because the macros' only view is typical and the block drives
their inputs far beyond its tables (see Open below, and the integration
notes, section Figures that rest on the SRAMs' views).

## Status

The RTL was frozen at commit `2bd7fa6`. Two changes were made after freeze
with the sign-off report as their reason (the constant registers that failed
the rtl check, and the lag product's stages at 12.5 ns), as the
specification's RTL freeze section records. The netlist is frozen: the
frozen design is the base revision that `make` builds from the flow and RTL
of commit `5ebf167` (release-2), and the ECO rounds start from its routed
database, `build/petrolia_dfs/final.odb`. The base flow changed twice after
netlist freeze, because release 1.0's placement stage could crash and
because the routed repair's retry could leave router violations, as the
specification's netlist freeze section records. Release 1.1 changes the
base flow from placement on for its clock trees, and the freeze moves to its
base database only when it is declared.

Closed:

- The specification, interface and review table (`doc/`), the bit-accurate
  reference model (`model/`) and the twelve testbench runs, which all pass on
  the RTL and on the synthesized and final netlists, with a throughput of 2.0
  and a fixed latency of 20 cycles.
- Mutants and coverage, both in CI. The rtl check passes.
- The base revision at 76.8 MHz, signed off from a clean checkout with every
  check passing. The flow builds the clock tree from a plan and finishes on
  the routed database with a repair stage (`flow/repair_routed.tcl`) that
  splits clock leaves over the slew limit, resizes the drivers of slew misses
  and repairs hold at every corner in both modes.
- The 80 MHz ECO revision: two rounds in `eco/` on a copy of the frozen
  database (delay cells relieved on the worst paths, then sizing), signed off
  with 83 changed cells.
- The own checks on the final layout of each revision: pin order, four-state
  reset simulation, scan flush, SRAM power and the hand-off SDC, with the
  feed points and floorplan on the base, and the SRAM pin report.
- Release 1.0.1: one `make signoff` from a clean checkout of `5ebf167` built
  and judged both revisions (run release-2). The placement stage's scan
  stitch keeps no net once it is destroyed, and `make check-dead-drivers`
  (a CI step) shows release 1.0's procedure aborting and this one passing
  on the same database.
- Builds repeat at 8 threads (4 in the ECO sessions) from the clock tree
  stage on: a second clean build (repeat-1) gave byte for byte the same
  databases, netlist and DEF as release-2 from `6_1_cts.odb` to
  `final.odb`, and both ECO rounds' databases, and the same GDS but for the
  dates in its header records. Synthesis to the power grid repeats too.
- The hand-off SDC of both revisions, read by a stock `sta` outside the
  checkout with the hand-off netlist, the kit's Liberty and the hand-off
  SPEF, gives the sign-off's slack at every port-path endpoint within 1 ps
  at every corner and in both modes (`scripts/handoff_sdc.py`, run by
  `make signoff`).
- Release 1.0: commit `3656600`, run release-1. It builds the same design,
  but its placement stage can abort, so it needs release 1.0.1's fix to
  build reliably.

Open:

- The ECO revision's setup margin is +0.031 ns at the slow corner, and the
  base revision's worst setup slack is +0.013 ns, on the `scan_out[7]`
  budget.
- Release 1.1 is not declared. Its development build trial-16 fails
  sign-off on the `clk_reg` port-register skew (0.727 ns against 0.6 ns:
  the reset synchronizer registers of the port front end at 1.72 ns against
  a mean of 2.447 ns, which the word gate's late domain pulls up) and on the
  record check, whose figures are release-2's. Its ECO revision closes setup
  at 12.5 ns only to -0.088 ns in functional mode, since its second round
  sized 82 cells and left the rest of its 4% unused. Each miss is listed in
  `signoff/pending`.
- The routed repair routes each pass in a session of its own and, on
  DRT-1231, starts again from the pass's unrouted database, as the ECO
  rounds do (runs repair-1 and trial-16; in trial-16 the clock pass
  restarted once and routed clean). This is release 1.1's flow and is not
  yet in a signed-off release.
- Release 1.0.1's clock check counted antenna diode pins, so its stop was
  off. Release 1.1's flow counts the clock pins of registers, gates and
  SRAMs only and stops on a miss. In trial-16 it found five pins over
  150 ps at the typical corner (four SRAM clock pins behind their
  `clkbuf_8`, up to 194 ps, and one clock gate at 151 ps) and stopped the
  build, which was continued by hand; sign-off's clock-pin slew check, which
  leaves the SRAM pins out, passed at 128.5 ps.
- The placed database does not repeat exactly. repeat-1 and release-2
  differ in the orientation of one buffer (`wire6303`, S against FS), as
  release-1 and trial-13 did. In OpenROAD's public source,
  `optimize_mirroring` orders its candidates through a hash map keyed by
  net addresses and an unstable sort, so ties follow the heap of the
  session. The clock tree stage mirrors again, and
  every later stage repeats. The flow was not changed for it.
- The GDS writer puts the date into the GDS header records, so two builds'
  GDS files differ in those bytes.
- Release 1.0.1's SRAM clock pins are spread from -0.543 to +0.560 ns about
  the register mean at the slow corner, against a planned -0.3 ns. In
  trial-16 they lie from -0.456 to -0.209 ns, one pin 6 ps beyond the
  0.15 ns tolerance.
- Port 1 of the record and burst macros is tied off, yet its `clk1` is
  clocked through a pin buffer (five buffers), because the RTL's SRAM
  wrappers connect it (design review case C6).
- The `p16` half of each fit window word is written but never read.
- `scan_out` is unknown in functional mode until a pattern has been shifted.
- Figures that touch an SRAM are estimates. The macros' only view is
  typical, and its tables cover input slews of 0.00125 to 0.04 ns, while
  the SRAM inputs see up to 0.99 ns at ss (a write enable, 9 ps inside the
  constraints' 1.0 ns bound), 0.61 ns at tt and 0.43 ns at ff, so every
  SRAM setup, hold and access time is extrapolated. The loads on the SRAM
  outputs (up to 26 fF) lie inside the tables. DRC density was not checked.
- Two of the 20 control mutants survive, each a lost reset
  (`u_lane1.u_frequency.partial_valid` and the output flop of
  `u_regs.u_reg_reset_sync`). Both flops load a value that is held reset at
  the first clock edge inside a reset, so only a reset shorter than one
  clock period, which the specification does not allow, could show them.
  No test was added for them.
- What the sign-off reports as left out: the rtl check rests on 20,000
  random cycles for 91 of 23,452 compare points in each revision,
  equivalence is compared with `scan_en` and `scan_mode` low and without
  `scan_out`, the SRAMs are black boxes in LVS, glitch power is left out,
  and the shift mode was not searched for crossings.

## Using the repository

The tools are those of the machine: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3, with the sky130A PDK in `$PDK_ROOT` and
OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME`.

The test command is

    make ci

which runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement, `signoff run --early` on the placed database, the
floorplan and scan check, the scan stitch check, and
`signoff run --only size,structure,crossings,equiv,gatesim` on the placed
database. `.ci/run` calls it, and it takes about 20 minutes on
8 threads.

Other targets:

| Target | Result |
|---|---|
| `make` | every stage of the base revision to the GDS, in `build/petrolia_dfs/` (about 2 hours on 8 threads); `ROUTED_REPAIR=0` leaves out the repair on the routed database, `CLOCK_CHECK_STOP=0` lets the flow go on past a clock-pin slew miss |
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `repair`, `final`, `gds` | one stage and those before it |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, plain SDC for each mode and corner, and pin table in `build/petrolia_dfs/handoff/` |
| `make eco`, `eco-report`, `eco-changes`, `handoff-eco` | the timing ECO rounds of the 80 MHz revision on a copy of the frozen routed database, in `build/petrolia_dfs_eco/`, their timing, change count and hand-off |
| `make signoff` | both revisions and their hand-off views, then `signoff run` and the own checks on each (`scripts/signoff.sh`); about 3.5 hours from a clean checkout with `make -j3`, about 35 minutes a revision of it in sign-off and the own checks; `REVISIONS=base` or `eco` judges one; with both, it ends with the clock and hold figures of each revision against release 1.0.1 (`scripts/clock_goals.py`) |
| `make report` | placed timing at 12.5 ns and 13.0208 ns |
| `make check-floorplan` | utilization, outline, macros, channels, pin sides, chains and layers |
| `make power-sources` | `signoff/power_sources.toml` from the power grid stage |
| `make xcheck`, `make xcheck-synth` | four-state reset simulation of the RTL or the synthesized netlist |
| `make scan-flush` | shift through every chain of the placed netlist |
| `make check-dead-drivers` | the scan stitch's removal of the tie-off and buffer cells on the power-grid database, in the visiting order that crashed release 1.0 |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

`NUM_THREADS` (default 8) sets the thread count of every OpenROAD stage, and
runs repeat exactly only at a fixed count. A stage runs again when the
content of its inputs changes, not their dates.

The project's own checks, run by `make signoff` on the final layout, cover
what `signoff` does not measure: the feed points of the IR-drop analysis
against the grid, the floorplan and scan targets, the pin order for
hand-off, a four-state simulation of the final netlist in which no output is
unknown after reset, a shift through every scan chain of the final netlist,
the SRAM power figures from the sign-off's power report, and the hand-off
SDC timed in a stock `sta` against the sign-off's port-path slacks. It also
reports the slews and loads at the SRAM pins. The flow itself
writes the clock-tree table and checks clock-pin slew at the typical corner on
the routed, extracted database (`flow/clock_check.tcl`), so that a miss shows
before sign-off, and `scripts/eco_changes.py` counts the ECO rounds' changed
cells against 4%. Each own check has been
run once on a bad input and failed ([own checks](runs/own_checks.rst)).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | self-checking testbench and behavioural SRAM models |
| `model/` | reference model and case generator |
| `tests/` | generated cases and the reset simulation bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | Yosys, OpenROAD and KLayout scripts, one a stage |
| `scripts/` | the steps of `make ci` and `make signoff`, and the floorplan, pin order, feed point, SRAM power, hand-off SDC, SRAM pin, reset, scan and scan-stitch checks |
| `signoff/` | sign-off configuration, the specification's limits, feed points and open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table, records and layout pictures |
