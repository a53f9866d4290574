First build of release 1.4
==========================

Run release-9 built both revisions from a clean clone of commit ``24bc979``
(release 1.4's grouper, model, cases and documents) with an empty build
folder, by ``make -j3 signoff eco-report SIGNOFF_ARGS=--record`` at 8
threads (4 in the ECO and hand-off sessions). The checkout was not moved
while it ran. It was meant as release 1.4's build. Both sign-offs failed,
so release 1.4 was not declared on it, and the figures that ``--record``
wrote stayed in the run's checkout.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis to the base revision's GDS
     - 1 h 31 min
   * - ECO rounds, hand-off views of both revisions
     - 30 min
   * - Sign-off and own checks, both revisions side by side
     - 31 min (about 24 min of it in the sign-offs)

.. figure:: images/release9_eco_routed.png

   The routed ECO revision of run release-9 (``flow/image.py``, fill left
   out). The floorplan, the macros and the pins are those of release 1.3.

Results
-------

The base revision passed 28 of its 29 checks, and the ECO revision 25 of
its 30. Every own check passed (``signoff.sh: 21 passed, 2 failed``, the
two being the sign-offs), the ECO rounds changed 48 of 87,123 standard
cells (0.06%), and no goal of releases 1.1, 1.2 or 1.3 was missed (clock
goals 0 of 16, power goals 0 of 8).

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
     fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_lane1.u_fit.u_window.u_macro/dout0[0]
          98.09 fF (at most 27.56), u_lane1.u_fit.u_window.u_macro/dout1[4] 29.28 fF (at most 27.56)
   SIGNOFF FAIL petrolia_dfs (not signed off): 28 passed; failed: electrical

   FAIL  bench        15 of 16 items passed
     fail run/test=window: BENCH FAIL, after: ERROR at 5000000.0 ns, cycle 400000:
          watchdog expired after 5000000 ns
   SIGNOFF FAIL petrolia_dfs_eco (not signed off): 25 passed; failed: bench, coverage, mutants,
          gatesim, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1 (release-8)
     - Release-9
   * - ``clk_dfs`` setup, base at 13.0208 ns
     - +0.507 ns
     - +0.336 ns
   * - ``clk_dfs`` setup, ECO at 12.5 ns
     - +0.277 ns
     - +0.283 ns
   * - Hold at ff, both revisions
     - +0.040 ns
     - +0.051 ns
   * - Logic cells, placed cells
     - 70,084, 86,677
     - 70,766, 87,123
   * - ECO cells changed
     - 32 (0.04%)
     - 48 (0.06%)
   * - Power, sign-off total with the IR-drop analysis' 35 mW, base and ECO
     - 89.99 and 92.20 mW
     - 89.97 and 92.19 mW
   * - Worst SRAM output load at ss
     - 26.86 fF
     - 98.09 fF (29.28 fF at the pin that missed)

Placement of the new grouper
----------------------------

Before the build, three placements of the grouper RTL were timed at 12.5 ns
(``make report``). The first RTL (run grouper-1) ended placement at
-1.19 ns, against -0.04 ns for release-8, with the worst paths ending in the
weighted mean's weight sum and accumulator. Their start was the selection
of the join's earlier chirp by lane and by source, which fed a three-input
adder through a bit select of the weight. Capturing the mean's operands at
its start (grouper-2, not kept) gave -0.086 ns. The final RTL copies the
earlier chirp into registers and adds the pair of values once at the start,
so that each step needs one carry-propagate adder (grouper-3). It gave
-0.076 ns, with 11 endpoints under 0 in the CORDICs, the mean and the
grouper's path to the burst memories' clock gates.

Causes and fixes
----------------

Three things failed, and none of them is in the RTL.

The capacitance limit of the SRAM outputs, 27.56 fF, had 0.7 fF to spare in
release-8. In release-9 the placement put the buffer that ``dout1[4]`` of
lane 1's fit window drives 105 um from the pin, and after routing the pin
saw 29.28 fF. The routed repair's clock pass found the pin over the limit
and, since a macro has no larger size, inserted a ``buf_8`` at the driver.
It took the instance's first output pin for the driver, which for the macro
is the unloaded ``dout0[0]``. That buffer was placed at the pin and then
legalized 343 um away, which put 98.09 fF on ``dout0[0]``, and ``dout1[4]``
kept its load. The routed repair now buffers each macro output that misses
on its own net, at its pin (commit ``e95dcfd``).

The ECO revision's bench runs are listed in ``design_eco.json``, which still
gave the window run without the watchdog that its long-pulse bursts need
(11.2 ms against the default 5 ms), so the bench, coverage, mutant and
gate-level checks of the ECO revision stopped on it. Its runs now carry the
same watchdogs as the base's (commit ``0d9336b``).

The base revision's setup at 12.5 ns after the routed repair was -0.185 ns
(release-8: -0.013 ns), on a path from the grouper's state through the
scorer to the clock gate of a burst memory port. The ECO rounds took it to
+0.283 ns with 48 resized cells, against 32 in release-8.

Rerun from the routed repair (run fix-1)
----------------------------------------

Run fix-1 checked both fixes on release-9's own stages. It copied
release-9's base build folder, checked out commit ``e95dcfd``, whose stage
inputs up to the routed database are release-9's, and ran ``make repair``
at 8 threads and then ``make -j3 signoff eco-report``. ``make`` found every
stage up to the routed database unchanged and redid the routed repair and
everything after it. This is not a clean build, so it cannot stand for the
release.

The clock pass now buffered ``p1_dout[4]`` with a ``buf_8`` that the
legalizer placed at (201.48, 440.64) um, 6 um from the pin, and left
``dout0[0]`` unloaded as in release-8. No pin was over its slew or
capacitance limit at the next pass.

.. code-block:: text

   Routed repair: net u_lane1.u_fit.u_window.p1_dout\[4\] of u_lane1.u_fit.u_window.u_macro/dout1[4] buffered at its pin
   PASS  electrical   19 of 19 items passed
     capacitance/func/ss_100C_1v60: 0 pins over; worst u_lane1.u_fit.u_window.u_macro/dout1[8] 26.5 fF (at most 27.56)
   PASS  bench        16 of 16 items passed        (ECO revision)
   FAIL  record       19 of 21 items passed
     fail excepted_endpoints: 788, recorded as 814 (within 0.02)
     fail timed_endpoints: 41464, recorded as 40509 (within 810)

Both revisions passed every check but the record check, which compared the
run with release-8's ``runs/signoff.csv`` because fix-1 ran without
``--record``. The changed netlist has 26 fewer excepted and 955 more timed
endpoints, and a release run writes its own figures with ``--record``. The
lock check had nothing to compare in a folder outside the project. Setup
was +0.335 ns in the base revision and +0.283 ns at 12.5 ns in the ECO
revision, hold +0.051 ns at ff, and the ECO rounds changed 49 cells and
moved 32. Every own check passed (``signoff.sh: 21 passed, 2 failed``, the
two being the sign-offs), and no goal was missed (clock goals 0 of 16,
power goals 0 of 8). Release 1.4 still needs one ``make signoff`` from a clean
checkout.

After fix-1 the repair's two buffer steps became one: each driver now
keeps the output pins whose nets missed, and a macro, or a cell with no
larger size, has a buffer at each of those pins. A standard cell at its
largest size with two outputs over the limit now has both buffered, where
the first output alone was before. The clock pass repeated on release-9's
routed database with that code gave the same resize, the same three
buffered nets and a database whose cells, masters, places and
orientations equal fix-1's; only the buffers' names differ.
