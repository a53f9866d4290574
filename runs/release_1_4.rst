Release 1.4
===========

Run release-10 built both revisions from a clean clone of commit
``427c943`` with an empty build folder, by ``make -j3 signoff eco-report
SIGNOFF_ARGS=--record`` at 8 threads (4 in the ECO and hand-off sessions).
The checkout was not moved while it ran. The commit holds release 1.4's
grouper, the burst settings' reset values derived from the long-pulse
radar, the cases written again at those values, the routed repair's
buffer on each macro output that misses, and the ECO revision's bench
watchdogs. ``signoff run --release`` then judged both configurations on the
run's results, from a checkout of ``b0e0ef9``, which adds the record that
``--record`` wrote and the specification's netlist freeze and changes
nothing that the flow reads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis to the base revision's GDS
     - 2 h 1 min
   * - Hand-off of the base, ECO rounds, hand-off of the ECO revision
     - 46 min
   * - Sign-off and own checks, both revisions side by side
     - 47 min (about 37 min of it in the sign-offs)

For the first 20 minutes the machine also ran the function checks and a
gate-level run of the placed netlist, so the times are longer than those of
run release-9 (2 h 31 min in all).

.. figure:: images/release10_eco_routed.png

   The routed ECO revision of run release-10 (``flow/image.py``, fill left
   out). The floorplan, the macros and the pins are those of release 1.3.

Results
-------

Both revisions passed sign-off, and every own check passed
(``signoff.sh: 23 passed, 0 failed``, the two sign-offs and the clock and
power goal reports among them). The ECO rounds changed 49 of 86,954
standard cells (0.06%), all resized and 33 of them moved, and no goal of
releases 1.1, 1.2 or 1.3 was missed (clock goals 0 of 16, power goals 0 of
8).

.. code-block:: text

   SIGNOFF PASS petrolia_dfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS petrolia_dfs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   eco_changes: PASS, 49 of 86954 standard cells changed (0.06%, limit 4%)
   clock goals: 0 of 16 missed
   power goals: 0 of 8 missed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1 (release-8)
     - Release-9
     - Release-10
   * - ``clk_dfs`` setup, base at 13.0208 ns
     - +0.507 ns
     - +0.336 ns
     - +0.376 ns
   * - ``clk_dfs`` setup, ECO at 12.5 ns
     - +0.277 ns
     - +0.283 ns
     - +0.294 ns
   * - ``clk_dfs`` setup at 12.5 ns on the frozen database, before the ECO rounds
     - not recorded here
     - -0.185 ns
     - -0.145 ns, 2 endpoints
   * - Hold at ff, both revisions
     - +0.040 ns
     - +0.051 ns
     - +0.051 ns
   * - Logic cells, placed cells
     - 70,084, 86,677
     - 70,766, 87,123
     - 70,766, 86,954
   * - ECO cells changed
     - 32 (0.04%)
     - 48 (0.06%)
     - 49 (0.06%)
   * - Power, sign-off total with the IR-drop analysis' 35 mW, base and ECO
     - 89.99 and 92.20 mW
     - 89.97 and 92.19 mW
     - 90.03 and 92.25 mW
   * - Worst SRAM output load at ss
     - 26.86 fF
     - 98.09 fF (29.28 fF at the pin that missed)
     - 24.87 fF
   * - Excepted and timed endpoints
     - 814 and 40,509
     - 788 and 41,464 (run fix-1)
     - 754 and 41,447

The worst setup path of both revisions runs from the grouper's state to the
clock gate enable of a burst memory's port 0
(``u_scorer.g_memory[1].u_memory.u_port0_gate``), the kind of path that
design review row G7 describes. The worst hold path at ff ends at a scan
input of the grouper's copy registers (``u_grouper.earlier_slope[6]_reg``,
+0.051 ns).

The record check was not applicable in either sign-off, because
``--record`` wrote ``runs/signoff.csv`` from this run. The file was then
committed (``b0e0ef9``), and ``signoff run --release`` compared both
configurations against it.

Release run
-----------

``signoff run signoff/petrolia_dfs.toml -D results=build/petrolia_dfs
--release -j 7`` and the same for ``petrolia_dfs_eco.toml`` with
``results=build/petrolia_dfs_eco``, side by side in the run's clone moved
to ``b0e0ef9``:

.. code-block:: text

   SIGNOFF PASS petrolia_dfs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS petrolia_dfs_eco: 31 passed; not applicable: rebuilt, levels, faults

Burst settings at reset
-----------------------

The ``window`` run's first part plays, after a ``clk_dfs`` reset and with
only ``CTRL`` and ``DETECT_COUNT`` (4) written, four bursts on each lane of
3, 2, 2 and 3 chirps at 1,000, 2,000, 1,000 and 2,000 us, in cycles of 76.8
MHz on lane 0 and of 80 MHz on lane 1, with chirp widths of 50, 62.5, 75
and 87.5 us on lane 0 and 100, 87.5, 62.5 and 50 us on lane 1, each burst
with its own band. On the RTL of ``c835d74`` (release 1.4's grouper with
release 1.3's reset values), with the cases of ``ee0a2af``, it failed:

.. code-block:: text

   ERROR at 18557227.3 ns, cycle 1425286: line 109888: address 27 reads 0000000e, expected 00000008
   ERROR at 18558907.3 ns, cycle 1425415: line 109890: address 29 reads 00000000, expected 00000002
   ERROR at 18568967.3 ns, cycle 1426188: line 109902: address 4a reads 28960001, expected 48960001

``BURSTS`` (0x27) read 14 against 8, ``DETECTS`` (0x29) 0 against 2, and
the first entry's chirp count 1 against 3. The ``continuation`` run failed
on the same RTL at its first entry read (line 93856), and the ``dfs_reset``
run at the reset check. The same cases on release 1.3's RTL (``e35c9e8``)
fail in ``window`` at the same read (``BURSTS`` 14 against 8), in
``continuation`` at its first ``SCREENED`` read (0x26, 13 against 2), in
``dfs_reset`` at the reset check, and in ``short_pulses`` and ``screen`` on
``SCREENED``, which release 1.4 counts only for chirps that are not cut.
With the derived reset values (``ee0a2af``) all
twelve runs pass, and the eight entries read back hold the chirp counts 3,
3, 2, 2, 2, 2, 3 and 3 in the order that the lanes close them.

A probe of the same run on ``ee0a2af`` (the testbench with a print of the
grouper's record reads, entry writes and detect events, not committed)
gave each lane's fourth entry 168,197 cycles after the record of the
burst's last chirp and its detect event 168,458 cycles after it, 261
cycles after the entry, at 76.8 MHz cycles and at 80 MHz cycles alike.
