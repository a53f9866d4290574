# Petrolia-DFS

Petrolia-DFS is the radar detector for dynamic frequency selection (DFS) in
a 5 GHz access point. It watches both 80 MHz segments of a 160 MHz or 80+80
channel for chirp radar and tells the MAC when the channel must be vacated.
Each segment has a lane that turns samples into pulse records with a chirp
slope and a center frequency, a shared grouper joins pulses into bursts, and
a scorer raises a detect event when enough consistent bursts fall within a
12 s window. The block is one flat sky130hd design with seven SRAM macros,
to be closed at 76.8 MHz and then raised to 80 MHz by timing ECO rounds.

![Routed layout, run trial-13](runs/images/trial13_routed.png)

The picture is the routed base revision of run trial-13 (built at commit
`b538ce3`): the fit windows at the west ends of both macro rows, the pulse
record and burst entry memories to the east, lane 0 and lane 1 in the upper
and lower halves of the band between them, and the signal wiring on met1 to
met5 (fill cells left out).

## Targets and results

Both revisions are signed off. The base revision (run trial-13) was built by
`make signoff` from a clean checkout of commit `b538ce3` and ended SIGNOFF
PASS for `petrolia_dfs`, with 28 checks passing and the project's seven own
checks passing. Before its sign-off step the checkout was moved to
`8234e04`, which changed only the pending list and a run record. The ECO
revision (run eco-13) was built in the same checkout at commit `6bc3223` by
`make eco` on the frozen base database, and ended SIGNOFF PASS for
`petrolia_dfs_eco` with 29 checks passing (`REVISIONS=eco make signoff`), its
own checks passing. `runs/signoff.csv` holds the figures of both runs. See
[runs](runs/runs.rst) and the records of [trial-13](runs/trial_closure.rst),
[the ECO rounds](runs/eco_rounds.rst), [the routed repair](runs/trial_routed_repair.rst),
[the clock tree](runs/trial_clock_plan.rst) and [the RTL rebalance](runs/trial_rtl_rebalance.rst).
Timing on paths that touch an SRAM is an estimate, because the macros have
only a typical view.

| Target | Specification | Base, 76.8 MHz (trial-13) | ECO, 80 MHz (eco-13) | Status |
|---|---|---|---|---|
| `clk_dfs` | 13.0208 ns base, 12.5 ns ECO, at ss, 1.60 V, 100 C, 5% OCV | setup +0.030 ns (`scan_out[7]` budget), +0.267 ns register to register | setup +0.017 ns (func), +0.103 ns (shift) | met |
| `clk_reg` | 20 ns | no failing setup path | no failing setup path | met |
| Hold | 50 ps uncertainty, at ss, tt and ff | +0.317 (ss), +0.051 (tt), +0.038 ns (ff) | +0.317 (ss), +0.073 (tt), +0.053 ns (ff) | met |
| Port-register skew | within 500 ps of the mean arrival | 0.490 ns (`clk_dfs`), 0.197 ns (`clk_reg`) | 0.489 ns, 0.197 ns | met |
| Clock-pin slew | at most 150 ps at tt | 136.5 ps | 136.6 ps | met |
| Slew and capacitance | 1.0 ns (SDC), Liberty limits | worst 0.735 ns (an SRAM address pin), no capacitance miss | the same | met |
| Port buffers | a buffer at every switching port | met | met | met |
| Throughput | 2 samples a cycle over both lanes | 2.000 | 2.000 | met |
| Pulse latency | fixed, at most 24 cycles | 20 cycles, spread 0 | 20 cycles, spread 0 | met |
| Standard cells | about 71,000 planned (37,000 estimated), at most 74,000 | 70,035 logic cells (90,085 placed with taps and fill) | 70,035 (90,089 placed) | met |
| `CORDIC_ITERATIONS` | 10 to 14, nearest the estimate | 10 | 10 | met |
| Outline | die 2,861.52 x 1,788.45 um (at most 5,117,700 um2, 1.59 to 1.61) | as specified, 1.6:1 | unchanged (frozen check) | met |
| ECO change count | at most 4% of the frozen standard cells | | 53 of 90,085 (0.06%) | met |
| Frozen logic, pins, pin order, outline | unchanged by the ECO | | 0 changes each | met |
| Routing | met1 to met5, no violation | 0 router violations, 0 DRC markers, LVS clean, no antenna violation | the same | met |
| Static IR drop | 3% a rail, 5 mW a macro | 0.215% (3.87 mV), estimate | 0.220% (3.95 mV), estimate | met |
| Power | recorded | 114.7 mW on the workload at tt, 59.6 mW in the SRAMs (estimate) | 117.9 mW, 60.6 mW in the SRAMs (estimate) | recorded |
| Scan | eight chains, no mixed domains | 8 chains of 7,502 flops, flushed on the final netlist | flushed on the final netlist | met |
| Coverage | 90% of lines and branches | 97.8% and 97.2% | the same | met |
| Mutants | 85% overall, 70% in control logic | 100% and 90% | the same | met |
| RTL against netlist | the rtl and equiv checks | pass | pass | met |
| Sign-off | SIGNOFF PASS at every target | SIGNOFF PASS | SIGNOFF PASS | met |

`signoff run --release` was run on both configurations in the same checkout
at commit `fe13dfa`, and ended SIGNOFF PASS for `petrolia_dfs` (29 checks)
and `petrolia_dfs_eco` (30 checks). The lock check was not applicable there,
because the locked limits were not beside that checkout. CI compares them.
Release 1.0 is not declared yet. It waits for one `make signoff` that builds
both revisions from a clean checkout in a single run.

## Status

The RTL was frozen at commit `2bd7fa6`. Two changes were made after freeze
with the sign-off report as their reason (the constant registers that failed
the rtl check, and the lag product's stages at 12.5 ns), as the
specification's RTL freeze section records. The netlist is frozen: the
frozen design is the base revision that `make` builds from the flow and RTL
of commit `b538ce3` (trial-13), and the ECO rounds start from its routed
database, `build/petrolia_dfs/final.odb`. The RTL, constraints and base flow
stay as they are from then on.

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
  with 53 changed cells.
- The own checks on the final layout of each revision: pin order, four-state
  reset simulation, scan flush and SRAM power, with the feed points and
  floorplan on the base.

Open:

- Release 1.0: one `make signoff` from a clean checkout for both revisions.
  The sign-off runs above were made in one checkout that was moved forward
  between them (`b538ce3`, `8234e04`, `6bc3223`, `fe13dfa`), with no base
  stage run again.
- The ECO revision's setup margin is 17 ps at the slow corner. Round 2's
  sizing estimated +0.055 ns, and routing took 38 ps of it.
- The routed repair retries a detailed route that stopped on DRT-1231 in the
  same session, and that second route ends with about 180 violations that
  only the next pass clears. Sign-off would catch a retry in the last pass,
  but the stage should restart from its unrouted database, as the ECO rounds
  do. It is left as it is, since the base flow is frozen.
- The flow's own clock check counts antenna diode pins as clock pins, so its
  stop stays off (`CLOCK_CHECK_STOP=0`); sign-off judges clock-pin slew.
- Two builds from the same inputs gave routed databases that differ in
  detail (trial-12 and trial-13): the global route stage's database already
  differs in content.
- The SRAM clock pins are spread from -0.551 to +0.553 ns about the
  register mean at the slow corner, against a planned -0.3 ns.
- The `p16` half of each fit window word is written but never read.
- `scan_out` is unknown in functional mode until a pattern has been shifted.
- Figures that touch an SRAM rest on its typical-only view, so they are
  estimates. DRC density was not checked.

## Using the repository

The tools are those of the machine: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3, with the sky130A PDK in `$PDK_ROOT` and
OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME`.

The test command is

    make ci

which runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement, `signoff run --early` on the placed database, the
floorplan and scan check, and `signoff run --only size,structure,crossings,equiv,gatesim`
on the placed database. `.ci/run` calls it, and it takes about 20 minutes on
8 threads.

Other targets:

| Target | Result |
|---|---|
| `make` | every stage of the base revision to the GDS, in `build/petrolia_dfs/` (about 2 hours on 8 threads); `ROUTED_REPAIR=0` leaves out the repair on the routed database, `CLOCK_CHECK_STOP=1` stops the flow on a clock-pin slew miss |
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `repair`, `final`, `gds` | one stage and those before it |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, SDC by mode and pin table in `build/petrolia_dfs/handoff/` |
| `make eco`, `eco-report`, `eco-changes`, `handoff-eco` | the timing ECO rounds of the 80 MHz revision on a copy of the frozen routed database, in `build/petrolia_dfs_eco/`, their timing, change count and hand-off |
| `make signoff` | both revisions and their hand-off views, then `signoff run` and the own checks on each (`scripts/signoff.sh`, about 40 minutes a revision); `REVISIONS=base` or `eco` judges one |
| `make report` | placed timing at 12.5 ns and 13.0208 ns |
| `make check-floorplan` | utilization, outline, macros, channels, pin sides, chains and layers |
| `make power-sources` | `signoff/power_sources.toml` from the power grid stage |
| `make xcheck`, `make xcheck-synth` | four-state reset simulation of the RTL or the synthesized netlist |
| `make scan-flush` | shift through every chain of the placed netlist |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

`NUM_THREADS` (default 8) sets the thread count of every OpenROAD stage, and
runs repeat exactly only at a fixed count. A stage runs again when the
content of its inputs changes, not their dates.

The project's own checks, run by `make signoff` on the final layout, cover
what `signoff` does not measure: the feed points of the IR-drop analysis
against the grid, the floorplan and scan targets, the pin order for
hand-off, a four-state simulation of the final netlist in which no output is
unknown after reset, a shift through every scan chain of the final netlist,
and the SRAM power figures from the sign-off's power report. The flow itself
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
| `scripts/` | the steps of `make ci` and `make signoff`, and the floorplan, pin order, feed point, SRAM power, reset and scan checks |
| `signoff/` | sign-off configuration, the specification's limits, feed points and open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table, records and layout pictures |
