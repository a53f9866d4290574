# Petrolia-DFS

Petrolia-DFS is the radar detector for dynamic frequency selection (DFS) in
a 5 GHz access point. It watches both 80 MHz segments of a 160 MHz or 80+80
channel for chirp radar and tells the MAC when the channel must be vacated.
Each segment has a lane that turns samples into pulse records with a chirp
slope and a center frequency, a shared grouper joins pulses into bursts, and
a scorer raises a detect event when enough consistent bursts fall within a
12 s window. The block is one flat sky130hd design with seven SRAM macros,
to be closed at 76.8 MHz and then raised to 80 MHz by timing ECO rounds.

![Routed layout of the ECO revision, run release-7](runs/images/release7_eco_routed.png)

The picture is the routed ECO revision of run release-7 (commit `e35c9e8`,
drawn by `flow/image.py`): the fit windows at the west ends of both macro
rows, the pulse record and burst entry memories to the east, lane 0 and
lane 1 in the upper and lower halves of the band between them, the SRAM pin
cells along the macro faces, and the signal wiring on met1 to met5 (fill
cells left out).

## Release 1.3

Release 1.3 is commit `e35c9e8`. It recovers the power that the SRAM clocks
drew on every cycle. In release 1.2 every edge of every SRAM clock pin cost
its full Liberty energy whether the port was selected or not, 18.7 mW for
the five record and burst macros at tt. The RTL changed after freeze, in the
SRAM wrappers only, with release 1.2's power report as the reason
(specification, sections Memories and RTL freeze), and the outline, the
macros' places, the ports and the pin order stay as they are:

- Each SRAM port's clock passes a `dfs_clock_gate` beside its pin, enabled
  by the port's select or by its select of the cycle before, which gives
  every access the rising edge that closes the macro's row. The read
  registers are clocked only in the cycle that a read returns, and the fit
  window's read port is selected only for the samples that the fit takes.
  Port 1 of the record and burst macros is clocked once a read, with `csb1`
  high, since the timer counts a tied clock pin as an unclocked register pin
  (design review row C6).
- The flow places each SRAM pin's gate, sized to `sdlclkp_4`, in the pocket
  in place of the pin buffer, and the SRAM balance feeds a pin that stays
  late behind its chain's `clkbuf_16` from an earlier branch. The tree
  stage merges each clock leaf of one or two pins into the nearest leaf
  within 1.5 leaf spans (specification, section Clock trees;
  [gated SRAM clocks](runs/trial_sram_clock_gates.rst)).
- A reviewer who had no part in the gated clocks read them against the
  requirements and found seven cases, rows G1 to G7 of the design review.
  The worst (G1) was the macro's row left open behind a stopped clock, now
  closed by the edge after each access. `tests/sram_clocks`, run by CI,
  checks every access for that edge, every idle port for no edge and the
  read registers for the data of a reference array.
- `scripts/power_goals.py`, run by `make signoff`, reports the SRAM and total
  power of both revisions against release 1.2, and `scripts/macro_power.py`
  gives the power of the clock gates inside each SRAM wrapper.
  `scripts/signoff.sh` now judges the two revisions side by side.

Both revisions are signed off. Run release-7 built both with one `make -j3
signoff eco-report SIGNOFF_ARGS=--record` (8 threads, 4 in the ECO
sessions, 7 in each sign-off), with `signoff/pending` empty, in a clean
clone of `7e6d1f5` that was fast-forwarded to `e35c9e8` during routing. No
flow file differs between the two, and the later commit changes only the
sign-off script and the specification's text. It ended SIGNOFF PASS for
`petrolia_dfs` (base, 76.8 MHz, 29 checks) and for `petrolia_dfs_eco` (ECO,
80 MHz, 30 checks), with every own check passing (`signoff.sh: 21 passed,
0 failed`: the two sign-offs, 9 own checks on the base, 8 on the ECO
revision and the two goal reports), in 3 h 10 min. `signoff run --release`
then passed on both configurations in the same checkout, with the lock and
record checks (SIGNOFF PASS, 30 and 31 checks). The
netlist freeze moved to release-7's base database (specification, section
Netlist freeze). The record [release 1.3 build](runs/release_1_3.rst) gives
the run, and [first build of release 1.3](runs/release_6.rst) the build
before it (run release-6, `8347f88`), which missed the `clkbuf` goal with
837 cells. To build release 1.2, check out `1c432c8` and run `make signoff`
there.

The goals of release 1.3, then those of releases 1.2 and 1.1, on the routed
and extracted layout at tt for power and at ss for timing
(`scripts/power_goals.py`, `scripts/clock_goals.py`, `scripts/sram_pins.py`):

| Goal | Release 1.2 (release-5, `1c432c8`) | Release 1.3 (release-7, `e35c9e8`) | Status |
|---|---|---|---|
| Liberty power of the five record and burst macros at most a quarter of release 1.2's, the fit windows' no higher | 18.69 mW, fit windows 2.960 and 2.963 mW; ECO 19.47, 3.083 and 3.086 mW | 0.123 mW, fit windows 2.359 and 2.358 mW; ECO 0.125, 2.453 and 2.452 mW | met |
| Total power at least 12 mW below release 1.2's in both revisions, with the clock gates' own power given | 110.85 mW base, 113.94 mW ECO | 89.99 mW base (20.86 mW lower), 92.21 mW ECO (21.73 mW lower); the 21 gates in the SRAM wrappers draw 0.075 and 0.078 mW | met |
| Read registers clocked only when a read returns | clocked every cycle | clocked in the cycle that a read returns (`tests/sram_clocks`) | met |
| Function unchanged: the locked testbench on the RTL and every netlist, 2.0 samples a cycle, 20 cycles of latency, netlists equivalent to the new RTL | as required | bench, gate-level runs, equivalence and rtl checks pass in both revisions; 2.000 a cycle, 20 cycles | met |
| Every switching SRAM input, clock pins included, at most 0.15 ns at ss, both revisions | 0.096 ns, clock pins 0.071 ns | 0.092 ns, clock pins 0.115 ns (the gates' output), the same in the ECO revision | met |
| `clk_dfs` register arrivals at ss within 1.0 ns, mean no later than 4.269 ns | 2.828 to 3.777 ns (0.950 ns), mean 3.381 ns | 2.906 to 3.689 ns (0.783 ns), mean 3.335 ns | met |
| At most 801 `clkbuf` cells, and 484 hold delay cells base, 481 ECO | 792 and 281 | 762 and 292 in both revisions (release-6: 837 and 302) | met, second attempt |
| Clock network and total power at tt below release 1.0.1's (17.07 and 114.66 mW base, 17.76 and 117.90 mW ECO) | 13.70 and 110.85 mW; 14.25 and 113.94 mW | 13.13 and 89.99 mW; 13.66 and 92.21 mW | met |
| SRAM clock pins at their planned lead (0.3 ns at ss, scaled at tt and ff) within 0.15 ns | -0.442 to -0.134 ns at ss (missed at one pin) | -0.352 to -0.227 ns at ss, -0.211 to -0.153 ns at tt (plan -0.168 ns), -0.142 to -0.105 ns at ff (plan -0.110 ns) | met |
| ECO setup at 12.5 ns at ss at least +0.100 ns in both modes, changes within 4% | +0.062 ns, 56 cells (0.06%) | +0.277 ns functional, +21.832 ns shift, 32 cells resized (0.04%) | met |
| Every check of `make signoff` passing for both revisions, with the own checks | SIGNOFF PASS on both | SIGNOFF PASS on both, 9 and 8 own checks and both goal reports | met |

Power by macro, Liberty power on the workload at tt (mW), from the sign-off's
power table of each run:

| Macro | Release 1.2 base (release-5, `1c432c8`) | Release 1.3 base (release-7, `e35c9e8`) | Release 1.2 ECO (release-5) | Release 1.3 ECO (release-7) |
|---|---|---|---|---|
| `u_lane0.u_fit.u_window` (fit window) | 2.960 | 2.359 | 3.083 | 2.453 |
| `u_lane1.u_fit.u_window` (fit window) | 2.963 | 2.358 | 3.086 | 2.452 |
| `u_scorer.g_memory[0]` (burst entries) | 2.956 | 0.016 | 3.078 | 0.016 |
| `u_scorer.g_memory[1]` (burst entries) | 2.956 | 0.016 | 3.078 | 0.016 |
| `u_writer.g_memory[0]` (pulse records) | 4.260 | 0.031 | 4.436 | 0.031 |
| `u_writer.g_memory[1]` (pulse records) | 4.260 | 0.031 | 4.436 | 0.031 |
| `u_writer.g_memory[2]` (pulse records) | 4.260 | 0.031 | 4.436 | 0.031 |
| Seven macros, with the 5 mW a macro that the analysis adds | 59.61 | 39.84 | 60.63 | 40.03 |
| Whole block | 110.85 | 89.99 | 113.94 | 92.21 |

The fit windows draw less as well, since their read port now reads only for
the samples that the fit takes. The `clkbuf` goal was missed by release-6's
tree (837 cells), where the read registers of the seven wrappers formed
gated domains of their own and the registers that follow the SRAM accesses
stood alone near the pin gates, on leaves of one or two pins. The merge of
those leaves took the count to 748 at the tree stage, and the routed repair
split 11 leaves again for slew, which gives 762.

Every target of the specification, with the figure that run release-7
measured (sign-off, extracted parasitics, ss 1.60 V 100 C for setup, every
corner for hold), base and ECO:

| Target | Specification | Release 1.3 (release-7, `e35c9e8`), base; ECO | Status |
|---|---|---|---|
| `clk_dfs` setup | 13.0208 ns base, 12.5 ns ECO, 0.38 ns uncertainty, 5% OCV | base +0.507 ns (lane 1's slope mean); ECO +0.277 ns on the same path | met |
| `clk_reg` setup | 20 ns (50 MHz), asynchronous to `clk_dfs` | +6.743 ns at a `clk_reg` register; the same | met |
| Hold | 50 ps uncertainty, at ss, tt and ff | +0.320, +0.110, +0.040 ns; the same | met |
| Modes | functional, and scan shift at 20 MHz, judged at every corner | shift setup +21.832 ns (both clocks at 50 ns, no exception), hold +0.040 ns at ff, `scan_out` hold +0.822 ns; the same in the ECO revision | met |
| West edge, `seg*` inputs | 5.0 ns input delay | setup +4.307 ns, hold +0.287 ns; +3.786 ns, +0.287 ns | met |
| East edge, `evt_*` outputs | 5.6 ns output delay | setup +3.855 ns, hold +0.455 ns; +3.334 ns, +0.456 ns | met |
| North edge, `reg_*`, `rst_*`, `scan_*` | 9 ns input and output delay against `clk_reg`, `scan_out` within one `clk_reg` period in functional mode | setup +7.115 ns (`scan_out[7]`, 20 ns bound), +6.289 ns (`rst_dfs_n`), +4.508 ns (`scan_*` inputs), +7.668 ns (`reg_*`); hold +0.125 ns; ECO the same | met |
| Port-register skew | within 500 ps of the mean arrival (`clk_reg` 600 ps) | 0.381 ns (`clk_dfs`), 0.421 ns (`clk_reg`); the same | met |
| Clock-pin slew | at most 150 ps at tt | 140.1 ps; the same | met |
| Port buffers | a buffer at every switching port | 0 ports meet logic without a buffer | met |
| Slew, capacitance, fanout | 1.0 ns (constraints) and the Liberty limits | no miss; switching SRAM inputs at most 0.115 ns at ss (a clock pin), the same in the ECO revision | met |
| Throughput | one sample a cycle a lane | 2.000 a cycle, 153.6 and 160 Msps | met |
| Pulse latency | fixed, at most 24 cycles, the same in both revisions | 20 cycles, spread 0 | met |
| Size | 37,000 cells estimated, about 71,000 planned, at most 74,000; `CORDIC_ITERATIONS` 10 to 14 | 10 iterations, 70,084 logic cells, 86,677 placed with taps and fill | met |
| Outline | rectangle 1.6:1, long side east to west, 45% starting utilization | 2,861.52 x 1,788.45 um, 1.6:1, 49.7% final | met |
| Layers | met1 to met5, power grid on met4 and met5 | as specified | met |
| Routing, DRC, LVS, antennas | no violation | 0 router violations, 0 DRC markers, LVS clean, no antenna violation, both revisions | met |
| Static IR drop | 3% a rail, 5 mW a macro | 0.139% (2.50 mV); 0.141% (2.53 mV), estimates | met |
| Power | recorded | 90.0 mW on the workload at tt, 13.1 mW in the clock network, 39.8 mW in the SRAMs; 92.2, 13.7 and 40.0 mW (estimates) | recorded |
| Scan and clock gating | full scan, clock gating throughout | 8 chains, 7,518 flops, flushed on both final netlists | met |
| ECO change count | at most 4% of the frozen standard cells, all rounds | 32 of 86,677 (0.04%), all resized | met |
| Frozen function, macros, pins, outline | unchanged by the ECO | 0 changes each (logic, pins, pin order, outline) | met |
| RTL against netlists | equivalence and the bench on the netlists | pass | met |
| Coverage and mutants | 90% of lines and branches; 85% of mutants, 70% in control | 97.9% and 97.3%; 100% and 85% | met |
| Hand-off constraints | plain SDC that a stock timer reads with the hand-off files | 49,195 port-path endpoints and 78 port-group slacks equal to sign-off within 1 ps in stock OpenSTA, both revisions | met |
| Sign-off | SIGNOFF PASS at every target, own checks passing | SIGNOFF PASS, 9 and 8 own checks | met |

Timing on paths that touch an SRAM, and the power and IR-drop figures, are
estimates, because the macros' only view is typical (see Open below, and
the integration notes, section Figures that rest on the SRAMs' views).

## Release 1.2

Release 1.2 is commit `1c432c8`. It keeps release 1.1's RTL, the
synthesized netlist's function, the outline, the macros' places and the
pin order, and changes the constraints and the flow from the floorplan on:

- The constraints time what the specification's timing plan says. The
  crossing bounds apply in functional mode only and end at the registers and
  clock gate enables of the other clock, so they no longer catch the
  `scan_out` port paths. Shift mode times the in-phase clocks with no
  exception, `scan_en` included. The reset ports' crossing bound counts from
  the `clk_reg` edge (21.5 ns), and the SRAMs' 10% derate reaches their
  setup and hold times. A fresh reading of the constraints found these cases,
  rows K1 to K7 of the design review ([constraints-1](runs/constraints_1.rst)),
  and `scripts/port_bindings.py` (run by `make signoff`) reports the
  constraint that binds each port group's worst path in both modes at every
  corner and fails where it is not the plan's.
- Every SRAM input is driven from a cell beside its pin: a `buf_4`, a
  `clkbuf_16` at a clock pin, or a tie cell of its own. The hard channels
  keep pockets of rows where macro inputs face them, and the legalizer is
  kept out of them (specification, section Floorplan). `scripts/sram_pins.py`
  fails above 0.15 ns at ss on any switching SRAM input, and the floorplan
  check holds each such input to a driver of its own within 20 um
  ([SRAM pin cells](runs/trial_sram_pins.rst)).
- Each SRAM clock chain ends in a `clkbuf_16`, a clock gate that drives its
  leaves with over 0.3 ns at tt does so through a `clkbuf_16` beside it, and
  from global route on, and in the ECO rounds, the repairs may size the scan
  flops ([clock gate outputs and scan flop sizing](runs/trial_gate_outputs.rst)).
- The code left to mend after release 1.1 is mended (routed repair, clock
  table format, the hand-off scripts' shared `sta` runner), and the ECO's
  sizing bars `clkbuf` cells (run mend-1).

Both revisions are signed off. Run release-5 built both from a clean
checkout of `1c432c8` with one `make -j3 signoff eco-report
SIGNOFF_ARGS=--record` (8 threads, 4 in the ECO sessions), with
`signoff/pending` empty. It ended SIGNOFF PASS for `petrolia_dfs` (base,
76.8 MHz, 29 checks) and for `petrolia_dfs_eco` (ECO, 80 MHz, 30 checks), with every own check
passing (`signoff.sh: 20 passed, 0 failed`: the two sign-offs, 9 own checks on the base, 8 on the ECO revision and the clock goals report). The netlist freeze moved to release-5's
base database (specification, section Netlist freeze). The record
[release 1.2 build](runs/release_1_2.rst) gives the run, and
[first build of release 1.2](runs/release_4.rst) the build before it.
Release 1.3 supersedes it. To build release 1.2, check out `1c432c8` and
run `make signoff` there.

The goals of release 1.2 and those of release 1.1, measured on the routed,
extracted base revision unless the row says otherwise (`scripts/clock_goals.py`,
`scripts/sram_pins.py` and `scripts/port_bindings.py`, all run by `make signoff`):

| Goal | Release 1.1 (release-3, `b1400ad`) | Release 1.2 (release-5, `1c432c8`) | Status |
|---|---|---|---|
| Every switching SRAM input, clock pins included, at most 0.15 ns at ss, both revisions | 0.766 ns (`csb1`), 0.663 ns at an address pin; 299 of 313 inputs over | base 0.096 ns (`addr1`), clock pins 0.071 ns; ECO the same within 1 ps | met |
| Each port group bound as the timing plan says, `scan_out` hold checked in shift mode, both revisions | `scan_out` bound by the 12.5 ns crossing bound, no hold check at 7 pins | port bindings pass in 6 sessions a revision; `scan_out` hold in shift +0.894 ns at ff, `scan_out[7]` +6.523 ns against its 20 ns bound (base) | met |
| SRAM setup and hold, into and out of the macros, recorded at every corner | setup into +0.539, +6.439, +8.760 ns at ss, tt, ff; hold into +0.604, +0.263, +0.164 ns | setup into +0.407, +6.314, +8.653 ns; hold into +0.902, +0.428, +0.264 ns (integration notes, both revisions) | recorded |
| `clk_dfs` register arrivals at ss within 1.0 ns, mean no later than release 1.0.1's (4.269 ns) | 2.972 to 3.838 ns (0.866 ns), mean 3.436 ns | 2.828 to 3.777 ns (0.950 ns), mean 3.381 ns | met |
| At most 801 `clkbuf` cells, and 484 hold delay cells base, 481 ECO | 791 and 287 base, 794 and 287 ECO | 792 and 281 base, 792 and 281 ECO | met |
| Clock network power and total power at tt below release 1.0.1's (17.07 and 114.66 mW base, 17.76 and 117.90 mW ECO) | 13.67 and 110.81 mW base, 14.22 and 113.89 mW ECO | 13.70 and 110.85 mW base, 14.25 and 113.94 mW ECO | met |
| SRAM clock pins at their planned lead (0.3 ns at ss, scaled by the mean latency at tt and ff) within 0.15 ns | -0.403 to -0.233 ns at ss | -0.442 to -0.134 ns at ss (`u_scorer.g_memory[0]`'s `clk0` 0.166 ns from the plan), -0.240 to -0.069 ns at tt (plan -0.168 ns), -0.154 to -0.045 ns at ff (plan -0.110 ns) | missed |
| ECO setup at 12.5 ns at ss at least +0.100 ns in both modes, changes within 4% | +0.064 ns (the `scan_out[7]` budget, under the crossing bound of finding K1), 40 cells (0.05%) | +0.062 ns in functional mode (a CORDIC stage's adder in lane 1), +21.827 ns in shift mode, 56 cells (0.06%) | missed |
| Every check of `make signoff` passing for both revisions, with the own checks | SIGNOFF PASS on both, 8 and 7 own checks | SIGNOFF PASS on both, 9 and 8 own checks | met |

The SRAM clock lead misses at one pin. `u_scorer.g_memory[0]`'s `clk0`
leads the register mean by 0.134 ns at ss, 0.166 ns short of the plan
against a tolerance of 0.15 ns; the other 13 pins lie within -0.442 to
-0.246 ns. The tree stage's balance had left this pin at -0.161 ns after its
four rounds, and routing moved it 0.027 ns later. Release-4 missed the same
goal on four pins that faced the core's edge, for a cause that is now
mended, so release-5 is this goal's second miss in release 1.2.

The ECO setup goal was judged on the corrected constraints a third time.
Release-4's attempt ended at -0.281 ns (extracted), on the grouper's mean
divider behind a `sdfxtp_1` that no step could size and a clock gate with
0.86 ns of output slew. Release-5's rounds end at +0.062 ns, and the worst
path is now a CORDIC stage's adder in lane 1 (10.5 ns of logic, most of its
cells at size 4, launched 0.366 ns later than it is captured), where the
rounds' sizing stopped. It is listed as missed, with +0.064 ns (release-3,
on the old constraints) and +0.062 ns (release-5) its best figures.

The table gives every target of the specification with the figure that
runs release-3 and release-5 measured (sign-off, extracted parasitics,
ss 1.60 V 100 C for setup, every corner for hold), base and ECO.

| Target | Specification | Release 1.1 (release-3, `b1400ad`), base; ECO | Release 1.2 (release-5, `1c432c8`), base; ECO | Status |
|---|---|---|---|---|
| `clk_dfs` setup | 13.0208 ns base, 12.5 ns ECO, 0.38 ns uncertainty, 5% OCV | base +0.512 ns register to register, +0.058 ns worst (the `scan_out[7]` budget); ECO +0.153 ns and +0.064 ns | base +0.576 ns register to register, +0.407 ns worst (an address pin of the third record memory); ECO +0.062 ns register to register (a CORDIC stage in lane 1) | met |
| `clk_reg` setup | 20 ns (50 MHz), asynchronous to `clk_dfs` | +5.688 ns at a `clk_reg` register; the same | +7.004 ns at a `clk_reg` register; the same | met |
| Hold | 50 ps uncertainty, at ss, tt and ff | +0.185, +0.087, +0.037 ns; +0.184, +0.087, +0.036 ns | +0.288, +0.087, +0.051 ns; +0.292, +0.089, +0.051 ns | met |
| Modes | functional, and scan shift at 20 MHz, judged at every corner | shift setup +0.058 ns and +0.064 ns (under the crossing bound), hold as functional, no hold check at 7 `scan_out` pins | shift setup +21.827 ns (both clocks at 50 ns, no exception), hold +0.051 ns at ff, `scan_out` hold +0.894 ns; the same in the ECO revision | met |
| West edge, `seg*` inputs | 5.0 ns input delay | setup +4.269 ns, hold +0.272 ns; +3.748 ns, +0.273 ns | setup +4.148 ns, hold +0.239 ns; +3.628 ns, +0.239 ns | met |
| East edge, `evt_*` outputs | 5.6 ns output delay | setup +3.893 ns, hold +0.445 ns; +3.372 ns, +0.445 ns | setup +3.885 ns, hold +0.354 ns; +3.366 ns, +0.354 ns | met |
| North edge, `reg_*`, `rst_*`, `scan_*` | 9 ns input and output delay against `clk_reg`, `scan_out` within one `clk_reg` period in functional mode | setup +0.058 ns (`scan_out[7]`, crossing bound), +0.339 ns (`rst_reg_n`), +7.595 ns (`reg_*`); hold +0.136 ns; ECO the same but +0.064 ns | setup +6.523 ns (`scan_out[7]`, 20 ns bound), +6.477 ns (`rst_dfs_n`), +4.427 ns (`scan_*` inputs), +7.651 ns (`reg_*`); hold +0.116 ns; ECO the same | met |
| Port-register skew | within 500 ps of the mean arrival (`clk_reg` 600 ps) | 0.289 ns (`clk_dfs`), 0.354 ns (`clk_reg`); the same | 0.279 ns, 0.315 ns; 0.280 ns, 0.315 ns | met |
| Clock-pin slew | at most 150 ps at tt | 128.7 ps; the same | 130.1 ps; 130.1 ps | met |
| Port buffers | a buffer at every switching port | 0 ports meet logic without a buffer | the same | met |
| Slew, capacitance, fanout | 1.0 ns (constraints) and the Liberty limits | no miss; SRAM inputs up to 0.766 ns at ss | no miss; switching SRAM inputs at most 0.096 ns at ss (base), the same (ECO) | met |
| Throughput | one sample a cycle a lane | 2.000 a cycle, 153.6 and 160 Msps | the same | met |
| Pulse latency | fixed, at most 24 cycles, the same in both revisions | 20 cycles, spread 0 | the same | met |
| Size | 37,000 cells estimated, about 71,000 planned, at most 74,000; `CORDIC_ITERATIONS` 10 to 14 | 10 iterations, 70,035 logic cells, 87,769 placed with taps and fill | 10 iterations, 70,035 logic cells, 86,377 placed with taps and fill | met |
| Outline | rectangle 1.6:1, long side east to west, 45% starting utilization | 2,861.52 x 1,788.45 um, 1.6:1, 49.7% final | the same outline, 49.7% final | met |
| Layers | met1 to met5, power grid on met4 and met5 | as specified | as specified | met |
| Routing, DRC, LVS, antennas | no violation | 0 router violations, 0 DRC markers, LVS clean, no antenna violation | the same in both revisions | met |
| Static IR drop | 3% a rail, 5 mW a macro | 0.211% (3.80 mV); 0.216% (3.88 mV), estimates | 0.210% (3.79 mV); 0.215% (3.87 mV), estimates | met |
| Power | recorded | 110.8 mW on the workload at tt, 13.7 mW in the clock network, 59.6 mW in the SRAMs; 113.9, 14.2 and 60.6 mW (estimates) | 110.9, 13.7 and 59.6 mW; 113.9, 14.3 and 60.6 mW (estimates) | recorded |
| Scan and clock gating | full scan, clock gating throughout | 8 chains, 7,502 flops, flushed on the final netlist | the same, flushed on both final netlists | met |
| ECO change count | at most 4% of the frozen standard cells, all rounds | 40 of 87,769 (0.05%), all resized | 56 of 86,377 (0.06%): 48 resized, 8 added, none moved or removed | met |
| Frozen function, macros, pins, outline | unchanged by the ECO | 0 changes each, final netlist equal to the frozen netlist and RTL | 0 changes each (logic, pins, pin order, outline) | met |
| RTL against netlists | equivalence and the bench on the netlists | pass | pass | met |
| Coverage and mutants | 90% of lines and branches; 85% of mutants, 70% in control | 97.8% and 97.2%; 100% and 90% | the same RTL and figures | met |
| Hand-off constraints | plain SDC that a stock timer reads with the hand-off files | 3,167 port-path endpoints and 78 port-group slacks equal to sign-off within 1 ps in stock OpenSTA, both revisions | plain SDC for 2 modes and 3 corners, 48,920 port-path endpoints (shift mode now times every port) and 78 port-group slacks equal to sign-off within 1 ps in stock OpenSTA, both revisions | met |
| Sign-off | SIGNOFF PASS at every target, own checks passing | SIGNOFF PASS, 8 and 7 own checks | SIGNOFF PASS, 9 and 8 own checks | met |

Timing on paths that touch an SRAM, and the power and IR-drop figures, are
estimates, because the macros' only view is typical and the block drives
their inputs beyond its tables, by much less than before (see Open below,
and the integration notes, section Figures that rest on the SRAMs' views).

Builds repeat at a fixed thread count. Run repeat-2 built release 1.2's
base revision a second time from the same inputs at 8 threads. Every
database equals release-5's byte for byte from synthesis to the final
routed database, except the placed database, where one flop is mirrored
the other way (an `optimize_mirroring` tie); the clock tree stage mirrors
again, and every later database is equal. The ECO rounds were not built
twice, and GDS files differ in their date records.

## Release 1.1

Release 1.1 is commit `b1400ad`. It keeps the RTL, the synthesized
netlist's function, the outline, the macros' places and the pin order of
release 1.0.1, and rebuilds the implementation from placement on. The flow
builds both clock trees itself (specification, section Clock trees): every
register hangs on a leaf below its clock gate, and an H-tree over the band
between the macro rows feeds the gates, the ungated leaves and the SRAM pin
buffers, balanced at the slow corner; clock gates left on long tap nets get
a buffer beside them, the port registers of both clocks are brought toward
their clock's mean, and the setup repair after the tree works to a margin of
0.3 ns for the ECO revision. The data repairs no longer use `clkbuf` cells,
the routed repair routes each pass in a session of its own and starts again
from the pass's unrouted database on DRT-1231, and the flow's clock check
counts clock pins only, with its stop on. A reviewer read the new clock plan
against the requirements, and the six cases found are rows C1 to C6 of the
design review.

Release 1.2 supersedes it. To build release 1.1, check out `b1400ad` and
run `make signoff` there.

Both revisions are signed off. Run release-3 built both from a clean
checkout of `b1400ad` with one `make -j3 signoff eco-report
SIGNOFF_ARGS=--record` (8 threads, 4 in the ECO sessions). Its first
sign-off step failed on a stale row of `signoff/pending` (the `clk_reg`
port-skew row of the development build, which now passes), so the checkout
was moved to `57bb0c1`, which only empties that list, and the same command
was run again: no flow stage ran again, and it ended SIGNOFF PASS for `petrolia_dfs`
(base, 76.8 MHz) and for `petrolia_dfs_eco` (ECO, 80 MHz), with every own
check passing (`signoff.sh: 18 passed, 0 failed`). `signoff run
--release` then passed on both configurations in the same checkout, with
the lock and record checks. The
netlist freeze moved to release-3's base database (specification, section
Netlist freeze). The record [release 1.1 build](runs/release_1_1.rst) gives
the run, and [clock trees from the registers up](runs/trial_clock_rebuild.rst)
the attempts that led to it.

The goals of release 1.1, measured by `scripts/clock_goals.py` (run by
`make signoff`) and the flow's clock table on the routed, extracted base:

| Goal (release 1.1) | Release 1.0.1 (release-2, `5ebf167`) | Release 1.1 (release-3, `b1400ad`) | Status |
|---|---|---|---|
| `clk_dfs` register arrivals at ss within 1.0 ns, mean no later than release 1.0.1's | 3.511 to 6.290 ns (2.779 ns), mean 4.269 ns | 2.972 to 3.838 ns (0.866 ns), mean 3.436 ns | met |
| At most a quarter of the clock buffers (801 `clkbuf` cells) | 3,206 base (1,196 of them in the clock network), 3,204 ECO | 791 base, 794 ECO (the ECO's sizing turned three data buffers into `clkbuf` cells); the clock network also holds 155 clock delay cells | met |
| At most a quarter of the hold delay cells (484 base, 481 ECO) | 1,939 base, 1,927 ECO | 287 base, 287 ECO | met |
| Clock network power and total power at tt below release 1.0.1's | 17.07 and 114.66 mW base, 17.76 and 117.90 mW ECO | 13.67 and 110.81 mW base, 14.22 and 113.89 mW ECO | met |
| ECO setup at 12.5 ns at ss at least +0.100 ns in both modes, changes within 4% | +0.031 ns func, +0.097 ns shift, 83 cells (0.09%) | +0.064 ns func and shift (the `scan_out[7]` budget; register to register +0.153 ns), 40 cells (0.05%) | missed |
| SRAM clock pins at their planned lead (0.3 ns at ss, scaled by the mean latency at tt and ff) within 0.15 ns | -0.543 to +0.560 ns at ss | -0.403 to -0.233 ns at ss, -0.223 to -0.078 ns at tt (plan -0.167 ns), -0.142 to -0.036 ns at ff (plan -0.110 ns) | met |
| Every check of `make signoff` passing for both revisions, with the own checks | SIGNOFF PASS on both | SIGNOFF PASS on both, 8 and 7 own checks passing | met |

Other figures of release-3's base revision against release-2's: setup at
13.0208 ns +0.058 ns (+0.013 ns), register to register +0.512 ns
(+0.272 ns); hold +0.185, +0.087 and +0.037 ns at ss, tt and ff (+0.319,
+0.031, +0.032 ns); port-register skew 0.289 and 0.354 ns (0.495 and
0.193 ns); clock-pin slew 128.7 ps (136.8 ps); 87,769 placed cells (90,027);
IR drop 0.211% (0.215%). The setup goal at 12.5 ns is the one miss: after
the ECO the worst path in both modes is the `scan_out[7]` budget, a port path
that the clock period does not move and that the ECO's sizing did not reach.

Release 1.1's figure for every target of the specification stands beside
release 1.2's in the table above.

## Release 1.0.1

Release 1.0.1 is commit `5ebf167`. It has the design of release 1.0 and
three changes. The placement stage no longer aborts. Release 1.0's scan
stitch could destroy a net twice, and a clean build of it aborted there with
a double free and then passed when started again, so release 1.0
(`3656600`) needs this fix to build reliably. The hand-off constraints are
plain SDC for each mode and corner, which a stock timer reads with the
hand-off netlist, Liberty and SPEF alone. `make signoff` reports the slews
and loads at the SRAM pins against the macros' tables.

Both revisions were signed off: run release-2 built both from a clean
checkout of `5ebf167` with one `make signoff` (8 threads, 4 in the ECO
sessions), which ended SIGNOFF PASS for `petrolia_dfs` and
`petrolia_dfs_eco` with the project's own checks passing on each, and
`signoff run --release` then passed on both configurations. Release 1.1
supersedes it. To build release 1.0.1, check out `5ebf167` and run
`make signoff` there. The record [release 1.0.1 build](runs/release_1_0_1.rst)
gives the run and its figure for every target of the specification, and
[runs](runs/runs.rst) lists every run. Release 1.0's record is [release
build](runs/release.rst).

## Status

The RTL was frozen at commit `2bd7fa6`. Two changes were made after freeze
with the sign-off report as their reason (the constant registers that failed
the rtl check, and the lag product's stages at 12.5 ns), and a third, the
gated SRAM clocks of release 1.3, with release 1.2's power report as its
reason, as the specification's RTL freeze section records. The netlist is
frozen: the frozen design is the base revision that `make` builds from the
flow and RTL of commit `e35c9e8` (release-7, release 1.3), and the ECO
rounds start from its routed database, `build/petrolia_dfs/final.odb`.
Release 1.2's frozen design was release-5's, built from `1c432c8`, release
1.1's was release-3's, built from `b1400ad`, and release 1.0.1's was
release-2's, built from `5ebf167`. The base flow changed after each freeze
only for a reason recorded in the specification's netlist freeze section: a
placement crash, a routed-repair retry that left router violations, release
1.1's clock trees, release 1.2's constraints and SRAM pin cells, and the
gated SRAM clocks and merged clock leaves of release 1.3. After `e35c9e8`
the main branch changes documents and records, and tidies
`scripts/signoff.sh` (commit `3f5301d`), which now counts a revision
script that dies without a count as one failure instead of two; no flow
file changed. To build release 1.2, check out `1c432c8`.

Closed:

- The specification, interface and review table (`doc/`), the bit-accurate
  reference model (`model/`) and the twelve testbench runs, which all pass on
  the RTL and on the synthesized and final netlists, with a throughput of 2.0
  and a fixed latency of 20 cycles.
- Mutants and coverage, both in CI. The rtl check passes.
- Release 1.3: one `make signoff` built and judged both revisions of
  `e35c9e8` (run release-7). The base revision at 76.8 MHz is signed off
  with every check passing. The SRAM clocks are gated by access, the five
  record and burst macros draw 0.7% of release 1.2's Liberty power, and
  the block draws 20.9 mW less in the base revision and 21.7 mW less in the
  ECO revision. The constraints bind as the timing plan says, every
  switching SRAM input is within 0.15 ns at ss in both revisions, and the
  flow builds both clock trees itself and finishes on the routed database
  with a repair stage (`flow/repair_routed.tcl`).
- The 80 MHz ECO revision: two rounds in `eco/` on a copy of the frozen
  database (delay cells relieved on the worst paths, then sizing), signed
  off with 32 changed cells and +0.277 ns of setup at 12.5 ns.
- The own checks on the final layout of each revision: pin order, four-state
  reset simulation, scan flush, SRAM power, the hand-off SDC, the port
  bindings and the SRAM pins, with the feed points and floorplan on the base.
- Release 1.3's goals, and every goal of releases 1.2 and 1.1 (see the
  goals table of release 1.3). The flow's clock check counts the clock pins
  of registers, gates and SRAMs only, its stop is on, and release-7 passed
  it without help.
- The hand-off SDC of both revisions, read by a stock `sta` outside the
  checkout with the hand-off netlist, the kit's Liberty and the hand-off
  SPEF, gives the sign-off's slack at every port-path endpoint within 1 ps
  at every corner and in both modes (`scripts/handoff_sdc.py`, run by
  `make signoff`).
- The mean `clk_reg` latency in the integration notes against the
  reference register of the hand-off SDC, seen in the constraint review:
  release 1.1's commit carried release 1.0.1's figure (2.064 ns), and the
  reference's 2.668 ns is its late arrival with the 5% late derate. Without
  the derate it is 2.540 ns (2.668/1.05, and 2.414/0.95 from the early
  arrival) against release-3's mean of 2.530 ns. In release-5 the reference
  `u_port.port_address[1]_reg` arrives at 2.575 ns late and 2.330 ns early,
  2.452 ns without derate, against a mean of 2.484 ns. In release-7 the
  reference `u_port.reg_rdata[5]_reg` arrives at 2.574 ns late and
  2.329 ns early, 2.451 ns without derate, against a mean of 2.451 ns.
  These figures were read from the hand-off SDC headers and the sign-off
  report, not timed again.
- The gated SRAM clocks: the read registers are clocked only when a read
  returns, the locked testbench passes on the RTL and on both netlists, and
  `tests/sram_clocks` (in CI) checks the gating. Release 1.3's first build
  (run release-6, `8347f88`) missed only the `clkbuf` goal (837 cells),
  and its ECO revision's sign-off had been started without `--record`.
- Release 1.2: commit `1c432c8`, run release-5. Release 1.1: commit
  `b1400ad`, run release-3. Release 1.0.1: commit
  `5ebf167`, run release-2. Release 1.0: commit `3656600`, run release-1;
  its placement stage can abort, so it needs release 1.0.1's fix to build
  reliably.

Open:

- From the review of the gated SRAM clocks, not shown: the gates at the
  SRAM clock pins are left out of every clock slew repair, since each hangs
  on the `clkbuf_16` of its delay chain (their clock pins were within
  150 ps at tt in release-7, as sign-off checks); a reset asserted within
  the setup window of a gate's latch could pass a runt pulse to a macro,
  whose contents no unit uses after a reset, which was not simulated with
  timing; and the macros' power between accesses is only what their
  Liberty states.
- The SRAM balance ends the tree stage with one pin 0.084 ns late, for
  which no earlier branch lies within 600 um (release-7; release-6 left
  four, up to 0.074 ns). After routing every pin is within the plan's
  tolerance.
- Two goals of release 1.1 are missed in release 1.2 (see its goals
  table): the ECO setup margin at 12.5 ns (+0.062 ns against +0.100 ns,
  after three attempts) and the SRAM clock lead at one pin (0.166 ns from
  the plan against 0.15 ns). Release 1.3 meets both.
- Shift mode now checks hold between the two clocks and at the reset ports,
  although the tester holds the resets and the synchronizers' values do not
  matter during shift (design review rows K3 and K4). The shift-hold stage
  repairs these paths with delay cells.
- The placed database does not repeat exactly: release-5 and repeat-2
  differ in the orientation of one flop (`u_scorer.new_width[5]_reg`, FN
  against N), and repeat-1 and release-2 differed in one buffer's. In
  OpenROAD's public source, `optimize_mirroring` orders its candidates
  through a hash map keyed by net addresses and an unstable sort, so ties
  follow the heap of the session. The clock tree stage mirrors again, and
  every later stage repeats. The flow was not changed for it. The ECO
  rounds have not been built twice from the same inputs.
- The GDS writer puts the date into the GDS header records, so two builds'
  GDS files differ in those bytes.
- The sign-off's count of excepted endpoints is 814 in release-7's base
  (772 in release-5's) against 1,508 in release-3 (13 exceptions against 14), since the crossing
  bounds now end at registers and gate enables and shift mode has none. The
  count was not broken down further.
- Port 1 of the record and burst macros is never selected, yet its `clk1`
  is clocked once a read (with `csb1` high) through a gate of its own,
  because the timer counts a tied clock pin as an unclocked register pin
  (design review case C6).
- The `p16` half of each fit window word is written but never read.
- `scan_out` is unknown in functional mode until a pattern has been shifted.
- Figures that touch an SRAM are estimates. The macros' only view is
  typical, and its tables cover input slews of 0.00125 to 0.04 ns. Release
  1.3 drives the switching SRAM inputs at up to 0.115 ns at ss and 0.063 ns
  at tt, both at a clock pin (release 1.2: 0.096 and 0.058 ns, release 1.1:
  0.766 and 0.489 ns), still beyond the tables' last
  point, so every SRAM setup, hold and access time is extrapolated. The
  loads on the SRAM outputs (up to 27.1 fF) lie inside the tables. DRC
  density was not checked.
- Release 1.1 fails the SRAM pin check, which holds every switching SRAM
  input, the clock pins included, to 0.15 ns at ss: 299 of its 313 switching
  inputs miss it in each mode of both revisions.
- Three of the 20 control mutants survive, each a lost reset
  (`u_lane1.u_frequency.partial_valid`, the output flop of
  `u_regs.u_reg_reset_sync` and `u_lane1.u_fit.fill`). The first two flops
  load a value that is held reset at the first clock edge inside a reset,
  so only a reset shorter than one clock period, which the specification
  does not allow, could show them. The fit's `fill` is loaded by the first
  sample after a reset, which always carries the restart, and nothing reads
  it before; release 1.2's sign-off set this mutant aside by its rule for
  unused reads, and release 1.3's, with the fit window's read port gated,
  no longer does, nor does its proof decide it. No test was added for them,
  since the testbench is locked. Of the new gating, one drawn mutant (the
  fit window's closing edge on its read port inverted) is set aside by the
  sign-off's rule for a RAM's idle pins, and no mutant of it survives.
- Code left to mend, for the next flow change: the SRAM pin cells
  (`drive_macro_inputs`, `tie_macro_inputs`) and `clock_buffer` each repeat
  "make a cell, give it a net of its own, move the pin onto it"; the
  `set_dont_use` list is spelled out in six stage scripts; `scripts/check_floorplan.py` keeps `covered` beside
  `covered_together`, and its `subtract` repeats the blockage split that
  `flow/floorplan.tcl` makes; the pocket boxes are derived from the row
  names both in `legalize` and in the floorplan check.
- The ECO's `remove_fillers` also strips the pocket fill, and its
  legalization could then use pocket sites. This was not observed.
- What the sign-off reports as left out: the rtl check rests on 20,000
  random cycles for 90 of 23,514 compare points in each revision,
  equivalence is compared with `scan_en` and `scan_mode` low and without
  `scan_out`, the SRAMs are black boxes in LVS, glitch power is left out,
  and the crossing search takes `scan_en` and the scan inputs as 0, so
  paths along the scan chains are not searched.

## Using the repository

The tools are those of the machine: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3, with the sky130A PDK in `$PDK_ROOT` and
OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME`.

The test command is

    make ci

which runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`,
the SRAM clock test (`scripts/sram_clocks.py`, Icarus Verilog), the flow through placement, `signoff run --early` on the placed database, the
floorplan and scan check, the scan stitch check, and
`signoff run --only size,structure,crossings,equiv,gatesim` on the placed
database. `.ci/run` calls it, and it takes about 20 minutes on
8 threads.

Other targets:

| Target | Result |
|---|---|
| `make` | every stage of the base revision to the GDS, in `build/petrolia_dfs/` (about 1.5 hours on 8 threads); `ROUTED_REPAIR=0` leaves out the repair on the routed database, `CLOCK_CHECK_STOP=0` lets the flow go on past a clock-pin slew miss |
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `repair`, `final`, `gds` | one stage and those before it |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, plain SDC for each mode and corner, and pin table in `build/petrolia_dfs/handoff/` |
| `make eco`, `eco-report`, `eco-changes`, `handoff-eco` | the timing ECO rounds of the 80 MHz revision on a copy of the frozen routed database, in `build/petrolia_dfs_eco/`, their timing, change count and hand-off |
| `make signoff` | both revisions and their hand-off views, then `signoff run` and the own checks on each (`scripts/signoff.sh`); about 3 hours from a clean checkout with `make -j3`; with both revisions the script judges them side by side, each in a script of its own with 7 threads (`SIDE_THREADS`) and its log in `build/signoff/signoff_base.log` and `signoff_eco.log`, in about an hour, or one after the other with `SIDE_BY_SIDE=0`; `REVISIONS=base` or `eco` judges one; with both, it ends with the clock and hold figures of each revision against release 1.0.1 (`scripts/clock_goals.py`) and their power against release 1.2 (`scripts/power_goals.py`) |
| `make report` | placed timing at 12.5 ns and 13.0208 ns |
| `make check-floorplan` | utilization, outline, macros, channels and their pockets, pin sides, chains, layers and the SRAM input drivers |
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
the SRAM power figures from the sign-off's power report, the hand-off
SDC timed in a stock `sta` against the sign-off's port-path slacks, and the
constraint that binds each port group's worst path in both modes at every
corner (`scripts/port_bindings.py`). It also reports the slews and loads at
the SRAM pins and the timing into and out of them, and holds the switching
SRAM inputs to 0.15 ns at ss. The flow itself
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
| `tests/` | generated cases, the reset simulation bench and the SRAM clock test |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | Yosys, OpenROAD and KLayout scripts, one a stage |
| `scripts/` | the steps of `make ci` and `make signoff`, and the floorplan, pin order, feed point, SRAM power, hand-off SDC, port binding, SRAM pin, SRAM clock, reset, scan and scan-stitch checks |
| `signoff/` | sign-off configuration, the specification's limits, feed points and open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table, records and layout pictures |
