# Petrolia-DFS

Petrolia-DFS is the radar detector for dynamic frequency selection (DFS) in
a 5 GHz access point. It watches both 80 MHz segments of a 160 MHz or 80+80
channel for chirp radar and tells the MAC when the channel must be vacated.
Each segment has a lane that turns samples into pulse records with a chirp
slope and a center frequency, a shared grouper joins pulses into bursts, and
a scorer raises a detect event when enough consistent bursts fall within a
12 s window. The block is one flat sky130hd design with seven SRAM macros,
closed at 76.8 MHz and then raised to 80 MHz by timing ECO rounds.

![Placed layout, run trial-7](runs/images/trial_place.png)

The picture is the placed database of run trial-7 (commit `82dfd22`): the
fit windows at the west ends of both macro rows, the pulse record and burst
entry memories to the east, and lane 0 and lane 1 in the upper and lower
halves of the band between them.

## Targets and results

Figures come from commit `82dfd22`. The testbench figures come from
`signoff run signoff/petrolia_dfs.toml --only lock,design,bench,mutants,coverage`, and the
layout figures from run trial-7 (see [runs](runs/runs.rst)). The clock tree and global route of trial-5 and trial-6 are recorded there but not closed. Timing at
placement uses ideal clocks and placement parasitics, so it is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_dfs`, base revision | 13.0208 ns at ss, 1.60 V, 100 C, 5% OCV | WNS +0.074 ns at placement | trial-7 |
| `clk_dfs`, ECO revision | 12.5 ns | WNS -0.134 ns, TNS -0.87 ns at placement | trial-7 |
| `clk_reg` | 20 ns | no failing path at placement | trial-7 |
| Hold | 50 ps uncertainty, at ss and ff | -1.27 ns at ff after a first global route | trial-6, open |
| Throughput | 2 samples a cycle over both lanes | 2.000 | bench, workload run |
| Pulse latency | fixed, at most 24 cycles | 20 cycles in every run, spread 0 | bench |
| Standard cells | about 37,000 (estimate) | 71,270 synthesized, 0.601 mm2 | trial-2 |
| `CORDIC_ITERATIONS` | 10 to 14, nearest the estimate | 10 | trial-2 |
| Outline | 1.6:1, long side east-west | 2,861.52 x 1,788.45 um | trial-7 |
| Utilization at floorplan | 45% | 45.1% | trial-7 |
| Routing layers | met1 to met5, grid on met4 and met5 | met1 to met5, grid met1/met4/met5 | floorplan check |
| Scan | eight chains, no mixed domains | 8 chains, 77 clk_reg and 1,049 to 1,050 clk_dfs flops | floorplan check |
| Static IR drop | 3% a rail, 5 mW a macro | not run (not routed) | open |
| ECO change count | at most 4% of cells | not started | open |
| Sign-off | SIGNOFF PASS at every target | not run in full | open |

## Status

Closed:

- The specification, interface and review table (`doc/`), the bit-accurate
  reference model (`model/`) and the twelve testbench runs, which all pass on
  the RTL with a throughput of 2.0 and a fixed latency of 20 cycles.
- Mutants, in CI: 30 of 30 caught over all modules and 17 of 20 in control
  logic (bars 85% and 70%).
  The three survivors are equivalent in reachable operation (a fill count
  and a valid bit that a restart or a reset always masks, and a synchronizer
  stage whose first flop is reset).
- Coverage: 97.8% of lines and 97.2% of branches (bar 90%), not yet in CI.
- The flow from RTL through detailed placement on the planned floorplan, with
  `signoff run --early` passing on the placed database (lock, constrained,
  exceptions, sdc, placement), and size, structure, crossings, equivalence
  with the synthesized netlist and gate-level simulation (every bench run on
  both netlists from every start) passing on the placed netlist.

Open:

- Clock trees, routing, GDS and the full sign-off run have not been built.
  No figure here is signed off.
- Setup at 12.5 ns misses by 0.134 ns at placement. A first clock tree and
  global route (trial-6) have no overflow but miss setup by 0.34 ns and hold
  by 1.27 ns. The hold misses are ports timed against `clk_reg` (the resets
  and `scan_in`) into `clk_dfs` registers, which the 4.1 ns `clk_dfs`
  insertion delay leaves no window for, and port-register skew is 0.69 ns
  against the 500 ps rule. Detailed routing has not been run.
- The block holds 71,270 cells, almost twice the estimate of 37,000, while
  its area is near the planned 0.55 mm2. The two framers hold 28,000 cells.
- The `p16` half of each fit window word is written but never read.
- Scan shift passes on the placed netlist of trial-7 (8 chains, 7,424
  flops) but has not run on a routed one. `scan_out` is unknown in
  functional mode until a pattern has been shifted.

## Using the repository

The tools are those of the machine: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3, with the sky130A PDK in `$PDK_ROOT` and
OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME`.

The test command is

    make ci

which runs the model's self-test, `signoff run --only lock,design,bench,mutants`,
the flow through placement, `signoff run --early` on the placed database, the
floorplan and scan check, and `signoff run --only size,structure,crossings,equiv,gatesim`
on the placed database. `.ci/run` calls it, and it takes about 15 minutes on
8 threads.

Other targets:

| Target | Result |
|---|---|
| `make synth`, `scan`, `floorplan`, `pdn`, `place` | stage databases in `build/petrolia_dfs/` |
| `make report` | placed timing at 12.5 ns and 13.0208 ns |
| `make check-floorplan` | utilization, outline, macros, channels, pin sides, chains and layers |
| `make xcheck`, `make xcheck-synth` | four-state reset simulation of the RTL or the synthesized netlist |
| `make scan-flush` | shift through every chain of the placed netlist |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

`NUM_THREADS` (default 8) sets the thread count of every OpenROAD stage, and
runs repeat exactly only at a fixed count.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | self-checking testbench and behavioural SRAM models |
| `model/` | reference model and case generator |
| `tests/` | generated cases and the reset simulation bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | CI, floorplan check, reset and scan simulations |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface and design review |
| `runs/` | run table and records |
