Gated SRAM clocks
=================

Release 1.2's power report gave each record macro 4.26 mW and each 256 x 32
macro 2.96 mW of Liberty power, because every edge of every SRAM clock pin
costs the same energy whether the port is selected or not. Release 1.3
gates each port's clock in the SRAM wrappers and clocks the read registers
only when a read returns (specification, section Memories). The gated RTL
was built to the clock tree stage in the release-6 checkout and judged
there before routing (runs gates-1 to gates-3). Each fix below was made in
that checkout and the build taken up again from the first stage whose
inputs had changed, so run release-6 went on from the last tree
(``8347f88``).

Unused port held shut
---------------------

The first wrappers (commit ``9380db9``) held port 1 of the record and burst
macros behind a gate whose enable was tied low, since a clock pin tied low
is an unclocked register pin for the timer. The tree stage of run gates-1
then stopped in
the SRAM balance on a missing ``clk_dfs`` arrival, and its macro clock report
listed no ``clk1`` of the five macros. A small ``sta`` session showed the
cause: the timer stops a clock at a gate whose enable is a constant, so the
pin carried no clock, though the constraint check did not report it. The
unused port's gate now takes the register that follows port 0's reads
(``88e0d56``), so the pin is clocked, with ``csb1`` high, once a read.

SRAM pin balance
----------------

The tree of ``88e0d56`` (run gates-2) left ten SRAM pins late, and the
balance rebuilt them the same way in three rounds:

.. code-block:: text

   Clock balance: SRAM pins round 1, -0.806 to -0.641 ns from -0.300 ns, 14 changed
   Clock balance: SRAM pins round 2, -0.039 to +0.122 ns from -0.300 ns, 10 changed
   Clock balance: SRAM pins round 3, -0.039 to +0.122 ns from -0.300 ns, 10 changed
   Clock balance: SRAM pins round 4, -0.039 to +0.122 ns from -0.300 ns, 10 changed

The pins ended 0.138 to 0.325 ns ahead of the register mean at the slow
corner, one of them 0.162 ns from the planned 0.3 ns. Release-5's tree
stage had stalled the same way (-0.049 to +0.116 ns in rounds 3 and 4). A
late pin was fed from an earlier branch only when its chain needed less than
no delay at all, but every chain ends in a ``clkbuf_16`` whose net runs to
the pocket, about 0.45 ns at the slow corner. Commit ``7fbd59d`` took 0.2 ns
for that buffer, and its tree (run gates-3) gave the same four rounds.
Commit ``d2592c7`` measures the buffer on the chain once it exists.

Gate size
---------

On the same tree the wrapper's ``sdlclkp_1`` drove each SRAM clock pin with
0.186 to 0.207 ns of slew at the slow corner, against the 0.15 ns that the
SRAM pin check allows. Commit ``810ae72`` gives these gates ``sdlclkp_4``
when they are placed beside their pins (0.09 ns by the Liberty tables).

Closing edge
------------

The review of the gated clocks (design review row G1) found that the macro
keeps a row open while its clock is low after an access, so a stopped clock
held the last row open until the next access. Commit ``8347ff4`` gives every
access the next rising edge. ``tests/sram_clocks`` checks it, and fails on
``88e0d56``'s wrappers with 3,248 missing closing edges in 8,000 cycles.

Judged at the clock tree stage
------------------------------

The last tree (commit ``8347f88``, with every fix above) was timed on its
``6_cts.odb`` with placement parasitics and propagated clocks, in a timing
script outside the repository. The balance now ends with four pins late by
up to 0.074 ns, for which no earlier branch lies within 600 um:

.. code-block:: text

   Clock balance: SRAM pins round 1, -0.741 to -0.545 ns from -0.300 ns, 14 changed
   Clock balance: SRAM pins round 2, -0.021 to +0.074 ns from -0.300 ns, 4 changed

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - First gated tree (``88e0d56``)
     - Last tree (``8347f88``)
   * - SRAM clock pins against the register mean, ss
     - -0.326 to -0.138 ns
     - -0.308 to -0.193 ns
   * - The same at tt and ff
     - not recorded
     - -0.192 to -0.124 ns and -0.139 to -0.094 ns
   * - SRAM clock pin slew, ss
     - 0.186 to 0.207 ns
     - 0.110 to 0.115 ns
   * - Clock pin slew of the SRAM pins' gates, tt
     - up to 0.113 ns
     - up to 0.114 ns
   * - Worst enable setup at an SRAM pin's gate, ss, 12.5 ns
     - +0.276 ns
     - +0.327 ns (``u_writer.g_memory[0]``, port 0)
   * - The same at 13.0208 ns
     - +0.797 ns
     - +0.848 ns
   * - Worst enable hold at an SRAM pin's gate, ff
     - +0.513 ns
     - +0.344 ns
   * - Worst enable setup and hold at a read register gate
     - +9.65 and +0.434 ns
     - +9.13 and +0.465 ns
   * - Worst read from an SRAM output, ss, 12.5 ns
     - +3.326 ns
     - +3.184 ns
   * - Worst setup at 12.5 ns after the stage's repair (flow log)
     - +0.08 ns
     - +0.11 ns

The enables at the SRAM pins' gates are the worst paths into the SRAMs:
each gate's clock reaches it about 0.3 ns before the pin, and its setup
time is 0.43 ns against the macro's 0.11 ns, so they run 0.2 to 0.3 ns
below ``csb`` on the same net. They still clear the stage's repair margin,
and the run went on to routing.

Clock buffer count
------------------

Run release-6 ended with 837 ``clkbuf`` cells on the routed base revision,
against release 1.1's goal of at most 801 (release-5: 792). The count is set
at the tree stage (832 there, release-5 787). The 14 SRAM pin buffers are
gone, but the read registers of the seven SRAM wrappers now form gated
domains of their own: 31 leaves, branches and root buffers for 224
registers in a row along each macro's pins, where the halving split makes
leaves of four to eight pins. The registers that follow each access to the
SRAM stand near the pin gates, away from the other ungated registers, and
add leaves of one or two pins. Release-6 has 78 leaves of one or two pins,
gated and ungated (release-5: 58).

Two runs took the tree stage again on release-6's placement (``8347f88``
with one change, not committed) and merged every group of one or two pins
into the nearest group that stays within the leaf size and within twice
(leaves-1) or one and a half times (leaves-2) the leaf span:

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage (placement parasitics)
     - release-6
     - leaves-1
     - leaves-2
   * - ``clkbuf`` cells
     - 832
     - 742
     - 748
   * - Hold delay cells
     - 273
     - 266
     - 271
   * - ``clk_dfs`` arrival spread at ss
     - 0.740 ns
     - 0.663 ns
     - 0.663 ns
   * - Register clock pins over 150 ps at tt
     - 0
     - 24 (worst 0.178 ns)
     - 14 (worst 0.158 ns)
   * - SRAM clock pins against the register mean, ss
     - -0.308 to -0.193 ns
     - -0.306 to -0.152 ns
     - -0.305 to -0.202 ns
   * - Worst setup at 12.5 ns after the stage's repair
     - +0.11 ns
     - +0.12 ns
     - +0.17 ns

The merge takes about 85 buffers off the tree, but the merged leaves span
further, and some of their pins exceed the slew limit on placement
parasitics. The routed repair would split those leaves again. Neither run
was routed, so whether the count stays under 801 after routing, with every
clock pin within 150 ps, is not known, and the change is not in the flow.

The merge of leaves-2 (within one and a half times the leaf span, 390 um)
went into the flow at commit ``7e6d1f5``, the second attempt at the
``clkbuf`` goal, and run release-7 built it from a clean checkout. Its tree
stage gave the same database as leaves-2, byte for byte. On the routed
database the repair split 11 leaves whose register pins exceeded 130 ps at
tt, with 14 copies of their buffers, against release-6's 5 leaves and 5
copies:

.. list-table::
   :header-rows: 1

   * - Figure on the routed, extracted base revision
     - release-6 (``8347f88``)
     - release-7 (``7e6d1f5``)
   * - ``clkbuf`` cells (goal at most 801)
     - 837
     - 762
   * - Hold delay cells
     - 302
     - 292
   * - ``clk_dfs`` register arrival spread at ss
     - 0.842 ns
     - 0.783 ns
   * - ``clk_dfs`` register mean at ss
     - 3.335 ns
     - 3.335 ns
   * - Worst register clock pin slew at tt (plan at most 150 ps)
     - 0.129 ns
     - 0.140 ns
   * - SRAM clock pins against the register mean, ss (plan -0.3 ns within 0.15 ns)
     - -0.423 to -0.243 ns
     - -0.352 to -0.227 ns

These are the flow's clock table (``clock_tree_8_repair.txt``); the record
"Release 1.3 build" gives the run's sign-off.
