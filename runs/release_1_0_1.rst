Release 1.0.1 build (release-2)
===============================

Release 1.0.1 has the design of release 1.0 and three changes to the flow
and the hand-off: the scan stitch no longer crashes the placement stage,
the hand-off constraints are plain SDC, and the sign-off run reports how far
the SRAM timing lies outside the macros' tables. Run release-2 built it from
a clean clone of commit ``5ebf167`` in a folder beside the project's
others, with an empty ``build/`` linked to a new folder, and ran::

    make -j3 signoff eco-report SIGNOFF_ARGS=--record

on 8 threads for the base stages and 4 for the ECO sessions. No stage was
run by hand and the checkout was not changed during the run. Run repeat-1,
a second clean build of commit ``4ee9d49`` (``make -j3 gds eco``), ran beside
it to compare the databases. The two commits differ only in the hand-off and
sign-off scripts, so every stage up to the ECO rounds had the same inputs.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis to the base revision's GDS
     - 1 h 35 min
   * - ECO rounds 1 and 2 with extraction and timing
     - 39 min (beside repeat-1's ECO rounds and a CI run)
   * - Hand-off views of both revisions
     - 12 min (the base's beside the ECO rounds)
   * - Sign-off and own checks, base
     - 32 min
   * - Sign-off and own checks, ECO
     - 35 min
   * - The whole run
     - 3 h 26 min

Placement crash
---------------

A build of release 1.0 aborted in the placement stage, right after the last
scan chain was stitched::

    double free or corruption (fasttop)
    Signal 6 received
     9# odb::dbTable<odb::_dbNet, 128u>::destroy(odb::_dbNet*) in /usr/local/bin/openroad.bin

The synthesized netlist drives ``scan_out[0]`` from the low output of a tie
cell and ``scan_out[1]`` to ``[7]`` through seven buffers from the same net.
Once the chains drive the scan outputs, the stitch removes these cells. It
walked the dead nets in the order of their handles, which is the order of
their memory addresses, and queued the tie net again for each buffer that
it removed. When the tie net came after the seven buffer nets, it lost its
last load in that pass and was destroyed, and the next pass read the freed
net and destroyed it again. Whether that aborts depends on the heap.

The stitch now carries the nets by name, visits them in name order and
looks each one up again before it touches it, so that a destroyed net is
skipped. A tie cell is removed only when neither of its outputs drives
anything else. ``make check-dead-drivers`` (``scripts/dead_drivers.tcl``, a
CI step) stitches the chains on the power-grid database with the tie net
handed over last and freed memory overwritten (``glibc.malloc.perturb``):

.. list-table::
   :header-rows: 1

   * - Procedure, on release-1's ``4_pdn.odb``
     - Result
   * - Release 1.0's
     - ``double free or corruption (fasttop)``, and with the perturbation ``malloc_consolidate(): unaligned fastbin chunk detected``, exit 134 both
   * - Release 1.0.1's
     - ``Scan: 8 tie-off cells removed``, no net without a driver, 64 new nets on 64 table entries, ``dead_drivers: PASS``

The rest of ``flow/`` and ``eco/`` was read for the same kind of fault:
handles sorted, compared as text, used as keys or kept across a destroy.
Every sort is on names, places or numbers, and no handle is used after its
object is destroyed. Three loops take their order from dicts filled in the
timer's register order or the database's cell order (the port-leaf
balancing of the clock plan, the routed repair's leaf split and the
buffer-tree rebuild). That order repeats, but it is not written down as a
sort by name, which would make it plain. These loops were left as they are.

What repeats
------------

Each database of repeat-1 was compared byte for byte with release-2's. Both
used 8 threads in the base stages and 4 in the ECO sessions.

.. list-table::
   :header-rows: 1

   * - Result
     - repeat-1 against release-2
     - Against release-1 (release 1.0)
   * - ``1_synth.v`` to ``4_pdn.odb``
     - equal
     - equal
   * - ``5_place.odb``
     - one cell differs, ``wire6303`` (``sky130_fd_sc_hd__buf_6``), S against FS
     - every cell at the same place, and in the same orientation but for ``wire6303`` in release-2; eight port buffers in other table entries
   * - ``6_1_cts.odb``, ``6_cts.odb``, ``7_groute.odb``
     - equal
     - the same places, orientations and route guides, in another table order
   * - ``8_route.odb`` to ``final.odb``, ``final.def``, ``final.v``
     - equal
     - differ (detailed routing takes another path, 132,943 cells against 132,998 with antenna diodes)
   * - ``final.gds``
     - equal but for the library and structure dates in the GDS header records
     - differ
   * - ECO: ``frozen/final.odb``, both rounds' databases, ``final.odb``, ``final.def``
     - equal
     - differ

The placed database does not repeat. Both runs mirrored the same 28,949
cells but for ``wire6303`` (``DPL-0020 Mirrored 28949 instances`` against
``28948``). In OpenROAD's public source, ``optimize_mirroring`` takes its
nets from a hash map keyed by their addresses and sorts them by wirelength
with a sort that does not keep the order of ties, so the order in which it
tries its candidates follows the heap. The source of the installed binary
was not read. Run again on repeat-1's placement, with every mirrored cell turned
back, in six fresh sessions with address randomization and six without, it
mirrored the same 28,949 cells each time, so the order varies only in the
placement session itself, where repair has created and destroyed nets. The
clock tree stage legalizes and mirrors again, and from its output on every
database repeats. The same cell differed between release-1 and trial-13,
where the double free could also have been the cause. The flow was not
changed for this, since the clock tree stage's output repeats. The fix
would be to mirror in a session that has just read the legalized database.

Release 1.0.1's base differs from release 1.0's from detailed routing on.
The port buffers that placement adds take the table entries that the
removed tie and buffer cells left free, in the order the cells were
destroyed, which changed with the fix. Placement, clock tree and global
route guides are the same as release 1.0's, and the detailed router then
found another clean route. That the table order is the cause is inferred,
since nothing else in its inputs differs. The frozen design
is therefore the one that release-2 built, and the ECO rounds ran again on
it with their scripts unchanged.

Hand-off constraints
--------------------

The hand-off of release 1.0 gave mode files that sourced
``constraints/ports.sdc``, which needs the sign-off tool's SDC helper. Each
revision's hand-off now has six plain SDC files, one for each mode and
corner, written by ``flow/handoff_sdc.tcl`` with ``write_sdc`` after the
block's own constraints were read on the routed database and the corner's
hand-off SPEF. Each port delay that counted from a reference register now
holds the register's arrival at that corner as a number. One exception was
found by the comparison below: on an output path bounded by
``set_max_delay -ignore_clock_latency``, the timer leaves the reference's
latency out of the required time, so those outputs (every ``scan_out`` in
functional mode, ``scan_out[1]`` to ``[7]`` in shift mode) keep the bare
budget. The first version of the writer, which did not, missed by 2,190.57
ps on ``scan_out`` at the slow corner, the ``clk_reg`` reference's late
arrival.

``scripts/handoff_sdc.py`` loads each file in a stock ``sta`` session started
in a temporary folder, with the hand-off netlist, the kit's Liberty of the
corner and the hand-off SPEF, and compares every endpoint on a port path,
and the worst slack of every port group, with the sign-off's timing of the
same mode and corner. From the make log:

.. code-block:: text

   handoff_sdc: func slow: 12 port groups and 529 port-path endpoints compared, largest difference 0.00 ps
   handoff_sdc: func typical: 12 port groups and 527 port-path endpoints compared, largest difference 0.00 ps
   handoff_sdc: func fast: 12 port groups and 525 port-path endpoints compared, largest difference 0.00 ps
   handoff_sdc: shift slow: 14 port groups and 531 port-path endpoints compared, largest difference 0.00 ps
   handoff_sdc: shift typical: 14 port groups and 529 port-path endpoints compared, largest difference 0.00 ps
   handoff_sdc: shift fast: 14 port groups and 527 port-path endpoints compared, largest difference 0.00 ps
   handoff_sdc: PASS: 78 port-group slacks and 3168 port-path endpoints compared to 1 ps, 0 misses

The ECO revision's run gave the same counts, with a largest difference of
0.01 ps in shift mode, and ``PASS``.

Sign-off
--------

Base revision, from the make log:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 257 s
   PASS  lvs          11 of 11 items passed, 911 s
   PASS  drc          3 of 3 items passed, 1526 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS petrolia_dfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   macro_power: PASS, the report's macro_power_mw is 59.615 mW
   handoff_sdc: PASS: 78 port-group slacks and 3168 port-path endpoints compared to 1 ps, 0 misses
   xcheck: PASS, no output unknown in 400 clk_dfs cycles after reset
   scan: PASS, 8 chains of 7502 flops flushed
   signoff.sh: base floorplan passed

ECO revision:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 274 s
   PASS  frozen       4 of 4 items passed, 335 s
   PASS  lvs          11 of 11 items passed, 1032 s
   PASS  drc          3 of 3 items passed, 1659 s
   SIGNOFF PASS petrolia_dfs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   macro_power: PASS, the report's macro_power_mw is 60.636 mW
   handoff_sdc: PASS: 78 port-group slacks and 3168 port-path endpoints compared to 1 ps, 0 misses
   eco_changes: PASS, 83 of 90027 standard cells changed (0.09%, limit 4%)
   signoff.sh: failed: none
   signoff.sh: 17 passed, 0 failed

Release bars
------------

``signoff run --release`` was run on each configuration in the same
checkout and on the same results, each with its own output folder, once
the make run had recorded the revision's figures in ``runs/signoff.csv``.
The lock check compared the project's copies with the locked limits, and
the record check compared the figures with ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS petrolia_dfs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS petrolia_dfs_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure of both release runs equals that of the make run, apart from
the time the RTL simulation took.

SRAM pins
---------

From ``build/sram_pins/base.tsv`` (slow corner, six of its groups):

.. code-block:: text

   corner  pin  kind  pins  worst  unit  worst_pin  beyond_table
   slow  addr0  input  59  0.6900  ns  u_writer.g_memory[0].u_memory.u_macro/addr0[8]  59
   slow  addr1  input  59  0.7122  ns  u_lane0.u_fit.u_window.u_macro/addr1[6]  19
   slow  clk0  input  7  0.3153  ns  u_lane1.u_fit.u_window.u_macro/clk0  7
   slow  din0  input  224  0.8228  ns  u_lane1.u_fit.u_window.u_macro/din0[17]  212
   slow  dout0  output  224  0.0261  pF  u_writer.g_memory[2].u_memory.u_macro/dout0[3]  0
   slow  web0  input  7  0.9906  ns  u_lane1.u_fit.u_window.u_macro/web0  7

Every group of SRAM
input pins is driven beyond the tables' 0.04 ns at every corner, the write
enable of ``u_lane1.u_fit.u_window`` at 0.991 ns (ss), 0.610 ns (tt) and
0.431 ns (fast), the write data at up to 0.823 ns and the clock pins at
0.315 to 0.319 ns (ss) and 0.196 ns (tt). The output loads, up to 26 fF,
stay inside the tables' 27.6 fF. The ECO revision's figures lie within
0.05 ns of these (its worst address pin, ``addr0[5]`` of
``u_writer.g_memory[0]``, is at 0.734 ns, where the base has 0.690 ns).
Sign-off's slew check names the address pins as its worst, 0.712 ns in the
base, since it ranks pins against the Liberty's own 0.04 ns limit. Every
pin is within the constraints' 1.0 ns, the write enable by 9 ps.

What went unchecked
-------------------

- The sign-off's own notes of what it left out, as in release 1.0: the rtl
  check rests on 20,000 random cycles for 91 of 23,452 compare points in
  each revision, equivalence is compared with ``scan_en`` and ``scan_mode`` low and
  without ``scan_out``, the SRAMs are black boxes in LVS, glitch power is
  left out, DRC density is not checked, and the shift mode was not searched
  for crossings.
- The two control mutants of release 1.0 still survive.
- The placement stage was compared over two builds only, at 8 threads. How
  often ``wire6303`` flips, and whether other cells can, was not measured.
- The hand-off SDC was compared with the sign-off on port paths only. Paths
  between registers were not compared, since the files carry the block's
  own constraints unchanged.
- The plain SDC files were read in OpenSTA only, not in another vendor's
  timer.
- Whether an output keeps its bare budget follows its worst path in the
  writer's session. The comparison covers the worst path of every
  endpoint, so a lesser path of the other kind to the same output would not
  show.

Targets
-------

Every target of the specification with the figure that run release-2
measured (sign-off, extracted parasitics, ss 1.60 V 100 C for setup, every
corner for hold), both revisions from commit ``5ebf167``.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base, 76.8 MHz (release-2, ``5ebf167``)
     - ECO, 80 MHz (release-2, ``5ebf167``)
     - Status
   * - ``clk_dfs`` setup
     - 13.0208 ns base, 12.5 ns ECO, 0.38 ns uncertainty, 5% OCV
     - +0.272 ns register to register, +0.013 ns worst (the ``scan_out[7]`` budget)
     - +0.031 ns (lane 1 CORDIC), +0.097 ns at ``scan_out[7]``
     - met
   * - ``clk_reg`` setup
     - 20 ns (50 MHz), asynchronous to ``clk_dfs``
     - +7.825 ns, worst at a ``clk_reg`` register
     - +7.825 ns
     - met
   * - Hold
     - 50 ps uncertainty, at ss, tt and ff
     - +0.319, +0.031, +0.032 ns
     - +0.319, +0.073, +0.052 ns
     - met
   * - Modes
     - functional, and scan shift at 20 MHz, judged at every corner
     - shift setup +0.013 ns, hold as functional
     - shift setup +0.097 ns, hold as functional
     - met
   * - West edge, ``seg*`` inputs
     - 5.0 ns input delay
     - setup +3.277 ns, hold +0.229 ns
     - setup +2.756 ns, hold +0.229 ns
     - met
   * - East edge, ``evt_*`` outputs
     - 5.6 ns output delay
     - setup +2.301 ns, hold +0.407 ns
     - setup +1.781 ns, hold +0.407 ns
     - met
   * - North edge, ``reg_*``, ``rst_*``, ``scan_*``
     - 9 ns input and output delay against ``clk_reg``
     - setup +0.013 ns (``scan_out[7]``), +0.757 ns (``rst_reg_n``), +7.878 ns (``reg_*``); hold +0.072 ns
     - setup +0.097 ns, +0.757 ns, +7.878 ns; hold +0.072 ns
     - met
   * - Port-register skew
     - within 500 ps of the mean arrival (``clk_reg`` 600 ps)
     - 0.495 ns (``clk_dfs``), 0.193 ns (``clk_reg``)
     - 0.494 ns, 0.193 ns
     - met
   * - Clock-pin slew
     - at most 150 ps at tt
     - 136.8 ps
     - 136.8 ps
     - met
   * - Port buffers
     - a buffer at every switching port
     - 0 ports meet logic without a buffer
     - the same
     - met
   * - Slew, capacitance, fanout
     - 1.0 ns (constraints) and the Liberty limits
     - no miss; sign-off names 0.712 ns at an SRAM address pin, and the SRAM pin report finds 0.991 ns at a write enable (``web0``) at ss
     - no miss; sign-off names 0.734 ns at an SRAM address pin
     - met
   * - Throughput
     - one sample a cycle a lane
     - 2.000 a cycle, 153.6 Msps
     - 2.000 a cycle, 160 Msps
     - met
   * - Pulse latency
     - fixed, at most 24 cycles, the same in both revisions
     - 20 cycles, spread 0
     - 20 cycles, spread 0
     - met
   * - Size
     - 37,000 cells estimated, about 71,000 planned, at most 74,000; ``CORDIC_ITERATIONS`` 10 to 14
     - 10 iterations, 70,035 logic cells, 90,027 placed with taps and fill
     - 70,035 logic cells, 90,062 placed
     - met
   * - Outline
     - rectangle 1.6:1, long side east to west, 45% starting utilization
     - 2,861.52 x 1,788.45 um, 1.6:1, 50.2% final
     - unchanged (frozen check)
     - met
   * - Layers
     - met1 to met5, power grid on met4 and met5
     - as specified
     - as specified
     - met
   * - Routing, DRC, LVS, antennas
     - no violation
     - 0 router violations, 0 DRC markers, LVS clean, no antenna violation
     - the same
     - met
   * - Static IR drop
     - 3% a rail, 5 mW a macro
     - 0.215% (3.87 mV), estimate
     - 0.219% (3.95 mV), estimate
     - met
   * - Power
     - recorded
     - 114.7 mW on the workload at tt, 59.6 mW in the SRAMs (estimate)
     - 117.9 mW, 60.6 mW in the SRAMs (estimate)
     - recorded
   * - Scan and clock gating
     - full scan, clock gating throughout
     - 8 chains, 7,502 flops, flushed on the final netlist
     - flushed on the final netlist
     - met
   * - ECO change count
     - at most 4% of the frozen standard cells, all rounds
     - \ 
     - 83 of 90,027 (0.09%)
     - met
   * - Frozen function, macros, pins, outline
     - unchanged by the ECO
     - \ 
     - 0 changes each, final netlist equal to the frozen netlist and RTL
     - met
   * - RTL against netlists
     - equivalence and the bench on the netlists
     - pass
     - pass
     - met
   * - Coverage and mutants
     - 90% of lines and branches; 85% of mutants, 70% in control
     - 97.8% and 97.2%; 100% and 90%
     - the same RTL
     - met
   * - Hand-off constraints
     - plain SDC that a stock timer reads with the hand-off files
     - plain SDC for 2 modes and 3 corners, 3,168 port-path endpoints and 78 port-group slacks equal to sign-off within 1 ps in stock OpenSTA
     - the same, 3,168 endpoints and 78 port-group slacks within 1 ps
     - met
   * - Sign-off
     - SIGNOFF PASS at every target, own checks passing
     - SIGNOFF PASS, 8 of 8 own checks pass
     - SIGNOFF PASS, 7 of 7 own checks pass
     - met

Timing on paths that touch an SRAM, and the power and IR-drop figures, are
estimates, because the macros' only view is typical and the block drives
their inputs far beyond its tables (integration notes, section Figures that rest on the SRAMs' views).
