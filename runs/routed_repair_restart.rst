Routed repair in a fresh session (repair-1)
===========================================

Each pass of the routed repair stage clears the wires of the nets that it
changed and routes them again. When the router stopped on DRT-1231, the
stage cleared the named pin's net and called the router again in the same
session. That second route starts from the first one's partial wiring. In
release-2 the clock pass stopped at the same reset pin as in trial-13, and
the retry never came below 259 violations:

.. code-block:: text

   [ERROR DRT-1231] Pin u_scorer.entry_valid\[60\]_reg/RESET_B does not have access point
   Detailed route: no access point on u_scorer.entry_valid[60]_reg/RESET_B, wires of fanout_tree_210_net cleared, attempt 2
   [INFO DRT-0199]   Number of violations = 855.
   [INFO DRT-0199]   Number of violations = 259.

Of these, 212 were shorts, 37 metal spacing, 7 minimum width, 2 cut
shorts and 1 cut spacing. The functional pass's route cleared them, so the
stage still ended clean. A retry in the shift pass would have left them
for the sign-off to find.

Each pass now saves its repaired, legalized database with the changed
nets' wires cleared (``flow/<stage>_unrouted.odb``) and ends. The detailed
route and its antenna rounds run in a session of their own
(``flow/repair_droute.tcl``). On DRT-1231 that session lists the pin's net
and exits with status 3, and make starts it again from the unrouted
database with the listed nets' wires dropped, up to four attempts. The
ECO rounds' route works the same way, and both now share the route
procedure (``flow/route_attempt.tcl``) and the make macro
``route_attempts``.

Run
---

Run repair-1 copied release-2's build folder and ran ``make repair`` on
the new flow with 4 threads for the repair stage. The stamps of every
earlier stage were unchanged, so only the repair stage ran. The clock pass
stopped on DRT-1231 at the same pin, and the second attempt routed clean:

.. code-block:: text

   Routed repair: no access point on u_scorer.entry_valid\[60\]_reg/RESET_B, net fanout_tree_210_net listed to be dropped
   Routed repair: 8_1_repair routes again without the wires of fanout_tree_210_net
   Routed repair: wires of fanout_tree_210_net dropped, named by an earlier attempt
   Routed repair: 196 nets to route
   [INFO DRT-0199]   Number of violations = 596.
   [INFO DRT-0199]   Number of violations = 0.
   Routed repair: detailed route took 531 s

Every route of the stage ended with no violation. The shift pass needed
three antenna repairs, each for one violating net on met1 or met3 and a
different net each time, where release-2 needed one. The stage does not
check antennas after the last round's route, so ``check_antennas`` was run
on ``8_repair.odb`` by hand and found no net in violation.

The stage took 1 h 14 min on 4 threads, against 33 minutes on 8 threads in
release-2. The failed attempt cost 7 minutes and the two further antenna
rounds about 20.

Timing was read from the final extraction with ``eco/timing.tcl``, one
corner a session as the sign-off does. It gives release-2's sign-off
figures exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2
     - repair-1
   * - Clock pass route
     - retried in the session, 259 violations
     - started again, 0 violations
   * - Cells added, resized or moved (clock, functional, shift)
     - 37, 57, 2
     - 37, 56, 2
   * - Antenna repairs in the shift pass
     - 1
     - 3
   * - Router violations at the end of the stage
     - 0
     - 0
   * - Setup at 13.0208 ns, slow (``scan_out[7]``)
     - +0.013 ns
     - +0.007 ns
   * - Setup at 12.5 ns, slow
     - -0.249 ns, TNS -2.288 ns
     - -0.249 ns, TNS -2.244 ns
   * - Hold at typical and fast
     - +0.031 ns, +0.032 ns
     - +0.055 ns, +0.041 ns
   * - Clock tree at slow, ``clk_dfs`` skew
     - 2.779 ns
     - 2.782 ns

The clock pass gives the same cells as before. Its wiring differs, so the
functional pass reads other parasitics and adds one hold cell fewer, with
other names.

The ECO script was checked on its own. ``eco/route.tcl`` on the new shared
procedure and macro routed release-2's round 1 database (``unrouted.odb``)
at the first attempt in 512 s, and wrote ``final.odb``, ``final.def`` and
``final.v`` byte for byte equal to release-2's.

What went unchecked: the later stages (``final.odb``, GDS), the ECO rounds
on the new database and the sign-off were not run. A restart in an ECO
round was not produced, but it runs the same procedure and macro as the
clock pass above.
