First build of release 1.2
==========================

Run release-4 built both revisions from a clean checkout of commit
``1956cc7`` with an empty build folder, by ``make -j3 signoff eco-report
SIGNOFF_ARGS=--record`` (8 threads, 4 in the ECO sessions). It was meant as
release 1.2's build. It shows the corrected constraints and the SRAM pin
cells working on a routed, extracted layout, and it misses two goals, so
release 1.2 was not declared on it.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis to the base revision's GDS
     - 1 h 20 min
   * - ECO rounds, hand-off views of both revisions
     - 52 min
   * - Sign-off and own checks of the base revision
     - 31 min for the sign-off, then the own checks
   * - Sign-off of the ECO revision
     - not waited for (see below)

.. figure:: images/release4_base_routed.png

   The routed base revision of run release-4 (``flow/image.py``, fill left
   out). The pin cells stand along the macro faces, those that face the
   core's edge in the pockets of the hatched channels.

Results
-------

The SRAM inputs meet the new limit. Every switching SRAM input, the clock
pins included, is within 0.094 ns at the slow corner on the extracted
base revision (``scripts/sram_pins.py``, which now fails above 0.15 ns).
The constraints bind as the timing plan says: the port-bindings check
passes in both modes at every corner, each ``scan_out`` pin has its hold
check in shift mode (+0.889 ns at the fast corner), and ``scan_out[7]``
meets its 20 ns bound in functional mode by 6.593 ns at the slow corner.
Shift mode's new hold checks between the clocks were repaired by the
shift-hold stage (worst -1.72 ns before it at the clock tree stage, +0.05 ns
after).

.. list-table::
   :header-rows: 1

   * - Figure (base revision, extracted, ss unless said)
     - Release 1.1 (release-3, ``b1400ad``)
     - release-4 (``1956cc7``)
   * - Worst switching SRAM input slew, address and data
     - 0.663 ns
     - 0.094 ns
   * - Worst SRAM clock pin slew
     - 0.221 ns
     - 0.090 ns
   * - Worst setup into an SRAM at 13.0208 ns, ss / tt / ff
     - +0.539 / +6.439 / +8.760 ns
     - +0.416 / +6.386 / +8.707 ns
   * - Worst hold into an SRAM, ss / tt / ff
     - +0.604 / +0.263 / +0.164 ns
     - +0.745 / +0.363 / +0.228 ns
   * - Worst setup from an SRAM output, ss / tt / ff
     - +3.274 / +4.449 / +4.888 ns
     - +3.300 / +4.379 / +4.820 ns
   * - Worst hold from an SRAM output, ss / tt / ff
     - +6.453 / +6.594 / +6.665 ns
     - +6.478 / +6.599 / +6.672 ns
   * - ``clk_dfs`` register arrivals
     - 2.972 to 3.838 ns (0.866), mean 3.436 ns
     - 2.928 to 3.904 ns (0.977), mean 3.478 ns
   * - ``clkbuf`` and hold delay cells
     - 791 and 287
     - 764 and 340
   * - SRAM clock pins against the planned lead of -0.3 ns
     - -0.403 to -0.233 ns
     - -0.399 to +0.206 ns
   * - Setup at 12.5 ns before the ECO rounds, functional mode
     - -0.008 ns
     - -0.389 ns (the grouper's mean divider)
   * - Setup at 12.5 ns after the ECO rounds, functional mode
     - +0.064 ns
     - -0.226 ns, 75 changed cells

Misses
------

Four SRAM clock pins arrive late after routing: the write clocks of both
fit windows (+0.206 and +0.154 ns against the lead's -0.3 ns) and port 1
of two record and burst macros (+0.075 and +0.057 ns). At the clock tree
stage all fourteen were within -0.348 to -0.203 ns. Each of these pins
faces the core's edge. Its ``clkbuf_16`` stands beside it in a pocket, and
the legalizer takes the delay cells that feed the buffer to the core's
rows, up to 500 um away around the macro's corner, so a delay cell drives
the long net to the buffer, which placement parasitics underestimated. The
fix is to end each chain with a ``clkbuf_16`` that drives that net. It is
in the flow after this run and was judged on a development build
(run trial-19).

The ECO revision misses setup at 12.5 ns (-0.226 ns after round 2, from
-0.389 ns). The worst paths are the grouper's mean divider and the
address inputs of the third record macro, which now pass through their
pin buffers and the macros' derated setup times. Setup at the global
route stage was already -0.276 ns at 12.5 ns, against which the run was
started. The ECO revision therefore fails sign-off, and the base revision's
sign-off result follows.

The base revision's sign-off passed 28 checks and failed one, crossings.
Shift mode now times the two clocks together, and the sign-off found nine
crossings there with no entry in the configuration: ``rst_dfs_n`` into its
synchronizer, and the tail flops of the ``clk_dfs`` chains into their
``scan_out`` pins. The configuration listed both for functional mode only,
because until now shift mode bounded them as crossings. Both entries now
cover shift mode too, the second as scheme ``other`` with its reason, and
``signoff run --only crossings`` on release-4's base revision passes with
them (after ``1956cc7``). Setup at 13.0208 ns is +0.126 ns, hold +0.034 ns,
and power 110.62 mW on the workload at tt. Every own check on the base
revision passed: macro power, pin order, hand-off SDC, port bindings, SRAM
pins, four-state reset, scan flush, feed points and floorplan. The ECO
revision's sign-off was still running when this record was written and was
not read.

Repeatability
-------------

The last attempt of trial-18 was built in the development folder from the
same inputs as release-4, at 8 threads, stage by stage. Its databases from
synthesis to global route (``1_synth.v`` to ``7_groute.odb``) are equal
byte for byte to release-4's. Routing and the later stages were not built
twice from these inputs.
