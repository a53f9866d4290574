Runs
====

Every run that decided something is listed here, failed ones too. Setup is
at the slow corner (ss, 1.60 V, 100 C) and hold at the fast corner (ff,
1.95 V, -40 C), with 5% derates and the specification's uncertainty. Up to
trial-4 the clocks are ideal and the parasitics are estimated from
placement, and hold is not repaired, so hold is not judged there. trial-5
has propagated clocks, and trial-6 global-route parasitics. From trial-8 on
the figures at 12.5 ns are from global route, and those at 13.0208 ns and
hold come from the sign-off run on extracted parasitics where one was made.
Area is the synthesized standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS at 12.5 ns
     - TNS at 12.5 ns
     - WNS at 13.0208 ns
     - Hold (fast)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
   * - trial-1
     - synthesis, 12 iterations, stock ABC script
     - not placed
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - 61,013
     - 0.527
   * - trial-2
     - synthesis, 10 iterations, delay-oriented ABC script
     - not placed
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - 71,270
     - 0.601
   * - trial-3
     - detailed placement
     - -0.591 ns
     - -3.08 ns
     - -0.070 ns
     - -0.138 ns
     - not routed
     - not routed
     - 71,270
     - 0.601
   * - trial-4
     - detailed placement
     - -0.212 ns
     - -1.25 ns
     - +0.020 ns
     - -0.106 ns
     - not routed
     - not routed
     - 71,270
     - 0.601

   * - trial-5
     - clock tree
     - -0.46 ns
     - -2.51 ns
     - -0.43 ns
     - -1.29 ns
     - not routed
     - not routed
     - 71,270
     - 0.601
   * - trial-6
     - global route
     - -0.34 ns
     - -4.64 ns
     - -0.24 ns
     - -1.27 ns
     - 0
     - not routed
     - 71,270
     - 0.601

   * - trial-7
     - detailed placement
     - -0.134 ns
     - -0.87 ns
     - +0.074 ns
     - -0.212 ns
     - not routed
     - not routed
     - 71,270
     - 0.601
   * - trial-8
     - GDS, from trial-7's placement
     - -0.562 ns (global route)
     - -7.58 ns (global route)
     - -0.054 ns (global route)
     - +0.044 ns (global route)
     - 0
     - 0 router violations
     - 71,270
     - 0.601
   * - trial-9
     - GDS and sign-off
     - -0.562 ns (global route)
     - -7.41 ns (global route)
     - +0.136 ns (sign-off)
     - -0.014 ns (sign-off)
     - 0
     - 0 router, 0 DRC
     - 71,270
     - 0.601
   * - trial-10
     - clock tree, failed (script edited while it ran)
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
     - 71,270
     - 0.601
   * - trial-11
     - GDS and sign-off, from trial-9's placement
     - -0.352 ns (global route)
     - -6.21 ns (global route)
     - +0.197 ns (sign-off)
     - -0.025 ns (sign-off, func); -0.033 ns (shift)
     - 0
     - 0 router, 0 DRC
     - 71,270
     - 0.601
   * - trial-12
     - GDS and sign-off, rebalanced RTL, clock tree from a plan, routed repair off
     - -0.356 ns (global route); -0.272 ns (extracted)
     - -4.26 ns (global route)
     - +0.020 ns (sign-off)
     - -0.170 ns (sign-off, ff)
     - 0
     - 0 router, 0 DRC
     - 70,206
     - 0.588
   * - trial-13
     - GDS and sign-off from a clean checkout, routed repair on; SIGNOFF PASS, netlist frozen
     - -0.254 ns (extracted)
     - not read
     - +0.030 ns (sign-off)
     - +0.038 ns (sign-off, ff)
     - 0
     - 0 router, 0 DRC
     - 70,206
     - 0.588
   * - eco-12
     - ECO rounds 1 and 2 on trial-12's routed database
     - +0.024 ns (extracted)
     - 0
     - not run
     - +0.053 ns (extracted, ff)
     - 0
     - 0 router
     - 70,206, 91 changed
     - 0.588
   * - eco-13
     - ECO rounds 1 and 2 on the frozen database (trial-13)
     - +0.017 ns (extracted)
     - 0
     - not run
     - +0.053 ns (extracted, ff)
     - 0
     - 0 router
     - 70,206, 53 changed
     - 0.588
   * - release-1, base
     - GDS and sign-off of release 1.0 from a clean checkout, one ``make signoff``; SIGNOFF PASS, equal to trial-13
     - -0.254 ns (extracted)
     - not read
     - +0.030 ns (sign-off)
     - +0.038 ns (sign-off, ff)
     - 0
     - 0 router, 0 DRC
     - 70,206
     - 0.588
   * - release-1, ECO
     - ECO rounds and sign-off in the same run; SIGNOFF PASS, equal to eco-13
     - +0.017 ns (sign-off)
     - 0
     - not run
     - +0.053 ns (sign-off, ff)
     - 0
     - 0 router, 0 DRC
     - 70,206, 53 changed
     - 0.588
   * - repeat-1
     - second clean build of ``4ee9d49``, base to GDS and both ECO rounds, no sign-off; every database from the clock tree on equal to release-2's
     - -0.249 ns (extracted), ECO +0.030 ns (extracted)
     - -2.288 ns (extracted)
     - not judged
     - +0.032 ns (extracted, ff)
     - 0
     - 0 router
     - 70,206
     - 0.588
   * - release-2, base
     - GDS and sign-off of release 1.0.1 from a clean checkout, one ``make signoff``; SIGNOFF PASS
     - -0.249 ns (extracted)
     - -2.288 ns (extracted)
     - +0.013 ns (sign-off)
     - +0.032 ns (sign-off, ff)
     - 0
     - 0 router, 0 DRC
     - 70,206
     - 0.588
   * - release-2, ECO
     - ECO rounds and sign-off in the same run; SIGNOFF PASS
     - +0.031 ns (sign-off)
     - 0
     - not run
     - +0.052 ns (sign-off, ff)
     - 0
     - 0 router, 0 DRC
     - 70,206, 83 changed
     - 0.588
   * - repair-1
     - routed repair stage on a copy of release-2, each pass routed in a session of its own
     - -0.249 ns (extracted)
     - -2.244 ns (extracted)
     - +0.007 ns (extracted)
     - +0.041 ns (extracted, ff)
     - 0
     - 0 router
     - 70,206
     - 0.588
   * - trial-14
     - global route with the flow's own clock trees (an H-tree over the whole core), stopped in the routed repair
     - -0.306 ns (global route)
     - -1.60 ns (global route)
     - +0.044 ns (global route)
     - +0.060 ns (global route, ff)
     - 0
     - 0 router at detailed route
     - 70,206
     - 0.588
   * - trial-15
     - routed repair on trial-14's placement, H-tree over the cell band; stopped by the flow's clock check (187 clock pins over 150 ps at tt)
     - -0.088 ns (extracted)
     - not recorded
     - not run
     - +0.051 ns (extracted, ff)
     - 0
     - 0 router
     - 70,206
     - 0.588
   * - trial-16, base
     - GDS and sign-off of commit ``e5d641d``'s flow on trial-14's placement, continued by hand past the flow's clock check; SIGNOFF FAIL (``clk_reg`` port skew, record)
     - -0.254 ns (extracted)
     - -1.546 ns (extracted)
     - +0.207 ns (sign-off)
     - +0.028 ns (sign-off, ff)
     - 0
     - 0 router, 0 DRC
     - 70,199
     - 0.588
   * - trial-16, ECO
     - ECO rounds of commit ``e5d641d`` and sign-off; SIGNOFF FAIL (setup at 12.5 ns, ``clk_reg`` port skew, record)
     - -0.088 ns (extracted, flow)
     - -0.088 ns (extracted, flow)
     - not run
     - +0.032 ns (extracted, flow, ff)
     - 0
     - 0 router
     - 70,199, 83 changed
     - 0.588

   * - trial-17
     - clock tree stage of commits ``36e43cd`` to ``b1400ad`` on trial-14's placement, four versions stopped there for causes read in the clock table, and global route of the last
     - -0.238 ns (global route, ``b1400ad``)
     - not recorded
     - -0.09 ns (clock tree stage, placement parasitics, the ``scan_out`` budget)
     - +0.05 ns (clock tree stage, ff)
     - 0
     - not routed
     - 70,199
     - 0.588
   * - release-3, base
     - GDS and sign-off of release 1.1 from a clean checkout of ``b1400ad``, one ``make signoff``, its sign-off step run again at ``57bb0c1`` (pending list emptied); SIGNOFF PASS
     - -0.008 ns (extracted, flow)
     - not recorded
     - +0.058 ns (sign-off, the ``scan_out[7]`` budget; +0.512 ns register to register)
     - +0.037 ns (sign-off, ff)
     - 0
     - 0 router, 0 DRC
     - 70,199
     - 0.588
   * - release-3, ECO
     - ECO rounds and sign-off in the same run; SIGNOFF PASS
     - +0.064 ns (sign-off, the ``scan_out[7]`` budget; +0.153 ns register to register)
     - 0
     - not run
     - +0.036 ns (sign-off, ff)
     - 0
     - 0 router, 0 DRC
     - 70,199, 40 changed
     - 0.588
   * - trial-18
     - SRAM pin cells and pockets of commit ``1956cc7`` built in stages, eight attempts stopped at the stage named in its record; the last to global route
     - -0.276 ns (global route)
     - -2.47 ns
     - +0.244 ns (global route)
     - +0.033 ns (global route, ff)
     - 0
     - not routed
     - 70,199
     - 0.588
   * - release-4, base
     - GDS and sign-off from a clean checkout of ``1956cc7``, one ``make signoff``; SIGNOFF FAIL (crossings, shift mode)
     - -0.389 ns (extracted, flow)
     - -1.129 ns
     - +0.126 ns (sign-off)
     - +0.034 ns (sign-off, ff)
     - 0
     - 0 DRC
     - 70,199
     - 0.588
   * - release-4, ECO
     - ECO rounds in the same run
     - -0.226 ns (extracted, after round 2)
     - not recorded
     - not run
     - +0.050 ns (extracted, ff)
     - 0
     - not recorded
     - 70,199, 75 changed
     - 0.588
   * - trial-19
     - clock tree stage and after of the flow after ``1956cc7``, each SRAM clock chain ending in a ``clkbuf_16``, on trial-18's placement
     - -0.394 ns (extracted, flow)
     - not recorded
     - not recorded
     - +0.050 ns (extracted, ff)
     - 0
     - not recorded
     - 70,199
     - 0.588
   * - trial-20a
     - global route of the flow with the clock gate output buffers, scan flops barred from sizing, on trial-19's placement (synthesis and placement byte-equal)
     - -0.368 ns
     - -2.53 ns
     - +0.153 ns
     - +0.047 ns (global route, ff)
     - 0
     - not routed
     - 70,199
     - 0.588
   * - trial-20b
     - global route as trial-20a with the scan flops sized from global route on (``1c432c8`` but for comments)
     - -0.245 ns
     - -1.60 ns
     - +0.276 ns
     - +0.028 ns (global route, ff)
     - 0
     - not routed
     - 70,199
     - 0.588
   * - release-5, base
     - GDS and sign-off from a clean checkout of ``1c432c8``, one ``make signoff``; SIGNOFF PASS, every own check passing (release 1.2)
     - -0.114 ns (extracted, flow)
     - -0.114 ns
     - +0.407 ns (sign-off)
     - +0.051 ns (sign-off, ff)
     - 0
     - 0 DRC
     - 70,199
     - 0.588
   * - release-5, ECO
     - ECO rounds in the same run; SIGNOFF PASS, every own check passing (release 1.2)
     - +0.062 ns (sign-off)
     - 0
     - not applicable
     - +0.051 ns (sign-off, ff)
     - 0
     - 0 DRC
     - 70,199, 56 changed
     - 0.588
   * - repeat-2
     - base revision of ``1c432c8`` built again at 8 threads beside release-5's ECO rounds and sign-off; every database equal to release-5's but the placed one (one flop mirrored)
     - as release-5
     - as release-5
     - not run
     - not run
     - 0
     - not run
     - 70,199
     - 0.588

   * - gates-1
     - clock tree stage of the first gated SRAM wrappers (``9380db9``), stopped in the SRAM balance: no ``clk_dfs`` arrival at the five ``clk1`` pins behind gates held shut
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - 70,238
     - 0.589
   * - gates-2
     - clock tree stage of ``88e0d56``; SRAM balance stalled with ten pins up to 0.122 ns late, SRAM clock pins at 0.186 to 0.207 ns of slew at ss
     - +0.08 ns (tree stage, placement parasitics)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - 70,238
     - 0.589
   * - gates-3
     - clock tree stage of ``7fbd59d`` on gates-2's placement, stopped after the SRAM balance, which repeated gates-2's rounds
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - 70,238
     - 0.589
   * - release-6, base
     - GDS and sign-off from a clean checkout of ``8347f88`` (the gated SRAM clocks), one ``make`` with the sign-off script run once for each revision side by side; SIGNOFF PASS, own checks passing
     - -0.046 ns, 3 endpoints (extracted, ECO rounds' report)
     - -0.062 ns
     - +0.475 ns (sign-off)
     - +0.042 ns (sign-off, ff)
     - 0
     - 0 DRC
     - 70,256
     - 0.589
   * - release-6, ECO
     - ECO rounds in the same run; SIGNOFF FAIL on the record check alone, since its sign-off ran without ``--record``; own checks passing
     - +0.285 ns (sign-off)
     - 0
     - not applicable
     - +0.042 ns (sign-off, ff)
     - 0
     - 0 DRC
     - 70,256, 42 changed
     - 0.589
   * - leaves-1
     - clock tree stage on release-6's placement with groups of one or two clock pins merged into the nearest leaf within twice the leaf span; 742 ``clkbuf`` cells, 24 register clock pins over 150 ps at tt
     - +0.12 ns (tree stage, placement parasitics)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - 70,256
     - 0.589
   * - leaves-2
     - as leaves-1 within one and a half times the leaf span; 748 ``clkbuf`` cells, 14 pins over 150 ps at tt
     - +0.17 ns (tree stage, placement parasitics)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - 70,256
     - 0.589
   * - release-7, base
     - GDS and sign-off of release 1.3 (``e35c9e8``, the leaf merge of leaves-2 in the flow), one ``make signoff``, both revisions judged side by side; SIGNOFF PASS, own checks passing, 762 ``clkbuf`` cells
     - -0.014 ns, 3 endpoints (extracted, ECO rounds' report)
     - -0.031 ns
     - +0.507 ns (sign-off)
     - +0.040 ns (sign-off, ff)
     - 0
     - 0 DRC
     - 70,256
     - 0.589
   * - release-7, ECO
     - ECO rounds in the same run; SIGNOFF PASS, own checks passing
     - +0.277 ns (sign-off)
     - 0
     - not applicable
     - +0.040 ns (sign-off, ff)
     - 0
     - 0 DRC
     - 70,256, 32 changed
     - 0.589
   * - release-8, base
     - GDS and sign-off of release 1.3.1 (``bc0443b``: mended flow code, shift-mode timing models and the model check), one ``make signoff``; every database identical to release-7's; SIGNOFF PASS, own checks passing
     - -0.014 ns, 3 endpoints (extracted, ECO rounds' report)
     - -0.031 ns
     - +0.507 ns (sign-off)
     - +0.040 ns (sign-off, ff)
     - 0
     - 0 DRC
     - 70,256
     - 0.589
   * - release-8, ECO
     - ECO rounds in the same run, identical to release-7's; SIGNOFF PASS, own checks passing
     - +0.277 ns (sign-off)
     - 0
     - not applicable
     - +0.040 ns (sign-off, ff)
     - 0
     - 0 DRC
     - 70,256, 32 changed
     - 0.589
   * - grouper-1
     - release 1.4's first grouper RTL (held pieces, weighted mean in 35 cycles), placement and clock tree, then stopped
     - -1.19 ns (placement, after repair), worst in the weighted mean's adders
     - not reported
     - not reported
     - not judged
     - not routed
     - not routed
     - 71,758
     - 0.600
   * - grouper-2
     - as grouper-1 with the mean's operands captured at its start (not kept), placement
     - -0.086 ns (placement)
     - -0.09 ns
     - not reported
     - not judged
     - not routed
     - not routed
     - not recorded
     - not recorded
   * - grouper-3
     - release 1.4's final RTL (the earlier chirp copied into registers, the pair of values added once), placement
     - -0.076 ns (placement)
     - -0.49 ns
     - +0.444 ns (placement)
     - not judged
     - not routed
     - not routed
     - 70,939
     - 0.595
   * - release-9, base
     - GDS and sign-off of release 1.4's first build (``24bc979``), one ``make signoff``; SIGNOFF FAIL on the capacitance of two SRAM output pins, own checks passing
     - -0.185 ns, 3 endpoints (extracted, ECO rounds' report)
     - -0.297 ns
     - +0.336 ns (sign-off)
     - +0.051 ns (sign-off, ff)
     - 0
     - 0 DRC
     - 70,939
     - 0.595
   * - release-9, ECO
     - ECO rounds in the same run; SIGNOFF FAIL on the same pins and on the bench configuration of the ECO revision, own checks passing
     - +0.283 ns (sign-off)
     - 0
     - not applicable
     - +0.051 ns (sign-off, ff)
     - 0
     - 0 DRC
     - 70,939, 48 changed
     - 0.595
   * - fix-1, base
     - release-9's build folder from its routed database on, at ``e95dcfd`` (the routed repair buffers a macro output on its own net); sign-off passes but for the record check, not a clean build
     - -0.186 ns (extracted, routed repair's report)
     - not recorded
     - +0.335 ns (sign-off)
     - +0.051 ns (sign-off, ff)
     - 0
     - 0 DRC
     - 70,939
     - 0.595
   * - fix-1, ECO
     - ECO rounds in the same run; sign-off passes but for the record check
     - +0.283 ns (sign-off)
     - 0
     - not applicable
     - +0.051 ns (sign-off, ff)
     - 0
     - 0 DRC
     - 70,939, 49 resized, 32 moved
     - 0.595
   * - release-10, base
     - GDS and sign-off of release 1.4 (``427c943``), one ``make signoff`` from a clean clone; SIGNOFF PASS, own checks passing
     - -0.145 ns, 2 endpoints (extracted, ECO rounds' report)
     - -0.189 ns
     - +0.376 ns (sign-off)
     - +0.051 ns (sign-off, ff)
     - 0
     - 0 DRC
     - 70,932
     - 0.595
   * - release-10, ECO
     - ECO rounds in the same run; SIGNOFF PASS, own checks passing
     - +0.294 ns (sign-off)
     - 0
     - not applicable
     - +0.051 ns (sign-off, ff)
     - 0
     - 0 DRC
     - 70,932, 49 resized, 33 moved
     - 0.595

Run eco-sdf repeated release-4's ECO round 2 on its round 1 database with
the scan flops open to sizing and stopped before routing (record "Clock gate
outputs and scan flop sizing").

Run constraints-1 read release-3's hand-off views in stock ``sta`` to show
the constraint cases of release 1.1 and how the new constraints bind, with
no build. The clock-tree runs cts-1 to cts-8 stopped after the clock-tree stage and
are listed in their record, as are the routed-repair runs rt-1 to rt-5 on a
copy of trial-11, rt-6 to rt-8 on trial-12, and the two ECO rounds on a copy of trial-11. cts-b1
and tree-a also stopped after the clock-tree stage, and the record "Clock trees from the registers
up" lists them. Run mend-1 checked changes to shared code on release-3's
databases and hand-off files without a build. Runs mend-2 (the mended flow
stage by stage on release-7's inputs), eco-twice (the ECO rounds built twice
from release-7's frozen database), eco-guard (the rounds without
``drop_changed_wiring`` and with the SRAM input drivers kept out of the
sizing) and models-1 and models-2 (the hand-off timing models of release-7's
databases against flat timing) made no build of their own and are listed in
the records "Release 1.3.1" and "Hand-off timing models against flat
timing". Runs grouper-1 to grouper-3 placed release 1.4's grouper RTL and are listed, with release-9 and fix-1, in the record "First build of release 1.4". Run release-10 is release 1.4's build, in the record "Release 1.4". The records below give the cause and the fix of each.

.. toctree::

   trial_synthesis
   trial_placement
   trial_clock_tree
   trial_route
   trial_rtl_rebalance
   trial_closure
   trial_clock_plan
   trial_routed_repair
   eco_round1_dev
   eco_rounds
   release
   release_1_0_1
   routed_repair_restart
   trial_clock_rebuild
   release_1_1
   mend_1
   constraints_1
   trial_sram_pins
   release_4
   trial_gate_outputs
   release_1_2
   own_checks
   trial_sram_clock_gates
   release_6
   release_1_3
   timing_models
   release_1_3_1
   release_1_4_first
   release_1_4
