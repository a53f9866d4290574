Release build (release-1)
=========================

Run release-1 is the build of release 1.0. It cloned commit ``3656600``
into an empty folder with an empty ``build/`` and ran::

    make -j3 signoff eco-report SIGNOFF_ARGS=--record

on 8 threads for the base stages and 4 for the ECO sessions. The one
command built the base revision to its GDS, copied the frozen routed
database for the ECO, ran both ECO rounds, wrote the hand-off views of both
revisions, and then ran ``signoff run`` and the own checks on each revision
(``scripts/signoff.sh``). No stage was run by hand and the checkout was not
changed during the run.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis to the base revision's GDS
     - 1 h 39 min (detailed route 48 min, routed repair 34 min)
   * - ECO rounds 1 and 2 with extraction and timing
     - 27 min
   * - Hand-off views of both revisions
     - 4 min (the base's ran beside the ECO rounds)
   * - Sign-off and own checks, base
     - 28 min
   * - Sign-off and own checks, ECO
     - 30 min
   * - The whole run
     - 3 h 8 min

Both revisions equal the earlier signed-off runs, trial-13 (base) and eco-13 (ECO).
From the global route stage on, every database of the base (``7_groute.odb``
to ``final.odb``), the netlist and the DEF are byte for byte those of
trial-13, and both ECO rounds' databases are those of eco-13. The placed
database differs from trial-13's in one cell, ``wire6303``
(``sky130_fd_sc_hd__buf_6``), placed with orientation S here and FS there.
The clock tree stage's output is the same in both, so the difference does
not reach the layout. Its cause was not found. The GDS files differ in
their header dates only, since the DEF files they are streamed from are
equal.

The README's picture is the ECO revision's routed DEF of this run, drawn
by the flow's own picture script at a smaller size::

    klayout -zz -r flow/image.py -rd routing=1 -rd def_file=build/petrolia_dfs_eco/final.def \
      -rd lef_files=<the flow's LEF_FILES, comma separated> -rd png=runs/images/release1_eco_routed.png \
      -rd image_width=800 -rd image_height=500

Sign-off
--------

Base revision, from the make log:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 234 s
   PASS  clocks       16 of 16 items passed, 363 s
   PASS  lvs          11 of 11 items passed, 890 s
   PASS  drc          3 of 3 items passed, 1484 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS petrolia_dfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan: PASS, 8 chains of 7502 flops flushed
   signoff.sh: base floorplan passed

ECO revision:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 321 s
   PASS  slack        48 of 48 items passed, 234 s
   PASS  lvs          11 of 11 items passed, 951 s
   PASS  drc          3 of 3 items passed, 1564 s
   SIGNOFF PASS petrolia_dfs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   eco_changes: PASS, 53 of 90085 standard cells changed (0.06%, limit 4%)
   signoff.sh: failed: none
   signoff.sh: 13 passed, 0 failed

Recording the figures with ``--record`` left ``runs/signoff.csv`` unchanged,
since every figure equalled that of trial-13 and eco-13.

Release bars
------------

``signoff run --release`` was run on each configuration in the same
checkout and on the same results, each with its own output folder. Both
ran beside the make run's sign-off, once the make run had written the
revision's results.
Here the lock check compared the project's copies with the locked limits,
and the record check compared the figures with ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS petrolia_dfs: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS petrolia_dfs_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure of both release runs equals that of the make run, apart from
the time the RTL simulation took.

What went unchecked
-------------------

- The sign-off's own notes of what it left out: the rtl check rests on
  20,000 random cycles for 91 of 23,452 compare points (92 in the ECO
  revision), equivalence is compared with ``scan_en`` and ``scan_mode`` low
  and without ``scan_out``, the SRAMs are black boxes in LVS, glitch power
  is left out, DRC density is not checked, and the shift mode was not
  searched for crossings.
- Two control mutants survive, as in trial-13: lost
  resets of ``u_lane1.u_frequency.partial_valid`` and of the output flop of
  ``u_regs.u_reg_reset_sync``. The control bar (14 of 20) is met with 18.
- ``levels`` and ``faults`` are not applicable to this block (no hardened
  partition, no planted fault listed), and ``frozen`` applies to the ECO
  revision only.
- Every figure that touches an SRAM rests on its typical-only view.
- ``make eco-changes``, which writes round 1's change table, is not a
  prerequisite of ``make signoff`` and was run afterwards on the same
  results. The ECO sign-off's own change count covers both rounds.
