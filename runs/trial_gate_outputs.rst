Clock gate outputs and scan flop sizing
=======================================

Release-4's ECO revision missed setup at 12.5 ns by 0.281 ns at ss after
both rounds (extracted), on two paths into the grouper's mean accumulator.
Both start at ``u_grouper.record_lane_reg``, and both lose time in two
places:

- The launching register is clocked at 4.018 ns, the capturing ones at
  3.348 and 3.357 ns. Its clock gate, ``u_grouper.u_capture_gate``, drives
  six leaf buffers over 0.190 pF itself, with 0.859 ns of output slew and
  0.930 ns of delay at ss, and each leaf then takes 0.589 ns.
- The launching register is a ``sdfxtp_1`` with 0.513 ns of output slew and
  1.020 ns from clock to output. Every repair of the flow and the ECO's
  sizing bar the ``sdf`` cells, so no step could size it.

Clock gate outputs
------------------

On trial-19's tree stage (``6_cts.odb``, placement parasitics) 43 of the
115 clock gates drive their leaves with over 0.3 ns at ss, up to 0.745 ns
(``u_lane1.u_cordic.u_normal_gate``), and 20 with over 0.3 ns at tt. The
tree builder lets a gate drive up to six leaves over twice the leaf span,
and puts a buffer beside the gate only where it builds branches. The
registers behind these gates are the latest of the tree (3.9 to 4.2 ns at
ss against a mean of 3.63 ns).

The tree stage now measures every gate's output at tt once the trees are
built, and drives the leaves of each gate over 0.3 ns
(``CTS_GATE_OUTPUT_SLEW``) from a ``clkbuf_16`` beside it, before the
balance. The limit keeps the added buffers within the ``clkbuf`` goal of
release 1.1 (at most 801).

Scan flop sizing
----------------

Run eco-sdf repeated release-4's ECO round 2 on its round 1 database, with
the scan flops open to the round's sizing and nothing else changed. Its
estimate after the round went from -0.226 ns (release-4) to +0.098 ns, with
66 changed cells against 75. It was not routed. The ECO rounds, the global
route stage and the routed repair now size the scan flops; placement and
the tree stage still bar them.

trial-20
--------

trial-20 built the flow with both changes from trial-19's build folder
(8 threads). The settings changed, so synthesis and placement ran again:
``1_synth.v`` and ``5_place.odb`` came out byte-equal to trial-19's. It
stopped after global route, once with the scan flops barred there
(trial-20a) and once with them sized (trial-20b, commit ``1c432c8`` but for
comments).

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-19
     - trial-20
   * - Gates given an output buffer
     - 0
     - 20
   * - ``clk_dfs`` at ss, tree stage (min, mean, max)
     - 3.191, 3.630, 4.020 ns
     - 3.130, 3.543, 3.917 ns
   * - ``clk_dfs`` skew at ss, tree stage
     - 0.829 ns
     - 0.788 ns
   * - Worst leaf buffer input slew at ss, tree stage
     - 0.745 ns
     - 0.524 ns
   * - ``clkbuf`` cells, tree stage
     - 772
     - 787
   * - Hold delay cells, tree stage
     - 284
     - 272
   * - Setup at 12.5 ns, tree stage (placement parasitics)
     - -0.08 ns
     - +0.01 ns

At global route (setup at ss, hold at ff):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at 12.5 ns
     - TNS at 12.5 ns
     - Setup at 13.0208 ns
     - Hold
   * - trial-19
     - -0.298 ns
     - -2.56 ns
     - +0.223 ns
     - +0.027 ns
   * - trial-20a (scan flops barred)
     - -0.368 ns
     - -2.53 ns
     - +0.153 ns
     - +0.047 ns
   * - trial-20b (scan flops sized)
     - -0.245 ns
     - -1.60 ns
     - +0.276 ns
     - +0.028 ns

In trial-20a the setup repair at global route stopped at -0.387 ns for 200
iterations on ``u_lane1.u_cordic.g_stage[3].v_start[19]_reg``. Its worst
path after the stage starts at ``u_lane1.u_cordic.g_stage[3].x_carry_in_reg``,
a ``sdfxtp_1`` that drives four buffers in series (1.9 ns before the first
gate), and runs through two ``maj3_1`` cells of about 1 ns each. With the
scan flops sized, the repair resized 163 cells in its setup pass.

The gate buffers move the tree's latest registers 0.10 ns earlier and
lower the slew at the leaves, but on their own they did not move setup at
global route: the worst paths changed places. The flop sizing gave the
gain there. Both changes went into the release build.

Left as they are: the leaf spread behind a gate (the ``u_normal_gate``
leaves still see 0.524 ns at ss, the wire being the load), and the ``sdf``
bar at placement and at the tree stage.
