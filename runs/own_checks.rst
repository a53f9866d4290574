Own checks on bad inputs
========================

Each check that the project writes was run once on a deliberately bad input
and failed, as below. The bad inputs were copies made in the build folder.
The project's files were not changed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.py``
     - a copy of the placed database of trial-3 with ``seg0_i[3]`` moved to the north edge at (2761.08, 1788.18)
     - ``FAIL 25 seg0 pins on the west edge within 435.5 to 1349.0 um (outside: seg0_i[3])``, exit 1
   * - ``scripts/reset_xcheck.py``
     - a copy of the RTL with the reset of the scorer's ``detect`` register removed
     - ``xcheck: evt_detect unknown from 147.3 ns to 167.3 ns``, ``xcheck: FAIL, 4 unknown output values``, exit 1
   * - ``scripts/scan_flush.py``
     - a copy of the chain file with the last flop of chain 0 dropped
     - ``scan: chain 0: traced order differs from the chain file at position 76 (77 flops traced, 76 listed)``, exit 1
   * - ``scripts/scan_flush.py``
     - a netlist copy with the scan inputs of flop 10 of chains 1 and 2 swapped
     - ``scan: chain 1: traced to scan_out[2], the chain file gives scan_out[1]``, exit 1
   * - ``model/dfs_model.py --self-test``
     - ``--corrupt``, which feeds the fit recursion a wrong leaving sample
     - ``first mismatch at sample 1234: recursive (466549, 1828198), direct (466550, 1828197)``, ``SELF-TEST FAIL: 1 check(s)``, exit 1
   * - Flow, constraint that matches nothing
     - a copy of ``func.sdc`` with a wrong port name
     - the flow stopped on STA-0366, which it raises to an error
   * - Flow, unconstrained endpoint
     - an earlier state of the constraints that left the clock gates' test enable free
     - the flow stopped on the unconstrained SCE pins
   * - ``scripts/pin_order.py``
     - a copy of the placed DEF of trial-7 with ``reg_addr[3]`` and ``reg_addr[4]`` swapped
     - ``FAIL north edge, 96 pins found and 96 expected, first difference at position 45``, exit 1
   * - ``scripts/power_sources.py --check``
     - a copy of ``signoff/power_sources.toml`` with one line added
     - ``signoff/power_sources.toml differs from build/busports/power_sources.json``, exit 1
   * - ``scripts/eco_changes.py``
     - a copy of trial-11's final DEF with 4,000 standard cells moved one site east
     - ``eco_changes: FAIL, 4000 of 90807 standard cells changed (4.40%, limit 4%)``, exit 1
   * - ``scripts/eco_changes.py``
     - a copy of trial-11's final DEF cut off after 30 MB, and a DEF that does not exist
     - ``eco_changes: FAIL, no COMPONENTS section in build/eco_dev/bad/truncated.def`` and ``eco_changes: FAIL, cannot read build/eco_dev/bad/missing.def``, exit 1 each
   * - Flow, macro placement
     - ``make floorplan`` of trial-7's scan database with ``MACRO_SPACING=-500``
     - ``Error: u_scorer.g_memory[0].u_memory.u_macro overlaps u_scorer.g_memory[1].u_memory.u_macro``, exit 2
   * - Flow, supply connection
     - a copy of trial-7's floorplan database with one SRAM's ``vccd1`` pin disconnected and its connection rule removed
     - ``PDN: u_lane0.u_fit.u_window.u_macro/vccd1 unconnected``, ``Error: 1 supply pins unconnected``, exit 2
   * - ``scripts/dead_drivers.tcl`` (``make check-dead-drivers``)
     - the scan stitch of release 1.0 (``DEAD_DRIVERS_TCL`` set to a copy of its ``flow/scan_chains.tcl``) on release-1's ``4_pdn.odb``, with the tie-off net visited after the seven buffer nets it feeds
     - ``double free or corruption (fasttop)``, and with ``glibc.malloc.perturb=165`` ``malloc_consolidate(): unaligned fastbin chunk detected``, both aborts (exit 134); the present procedure passes on the same database (``dead_drivers: PASS``)
   * - ``scripts/handoff_sdc.py``
     - the first version of ``flow/handoff_sdc.tcl``, which took the reference's arrival from every output delay, on release-1's results
     - ``func slow scan_ out max: sign-off 0.0302 ns, hand-off 2.2208 ns`` in both modes, ``FAIL``, exit 1
   * - ``scripts/sram_pins.py``
     - a hand-off folder without its SPEF files
     - ``cannot read file .../petrolia_dfs_slow.spef``, ``sram_pins: slow: sta session failed``, exit 1
   * - ``scripts/sram_pins.py``, slew limit
     - release-3's base hand-off folder, whose switching SRAM inputs reach 0.663 ns at ss
     - ``sram_pins: FAIL: 598 switching SRAM inputs over 0.15 ns at the slow corner (func 299, shift 299)``, exit 1
   * - ``scripts/sram_pins.py``
     - copies of that folder without ``petrolia_dfs_shift_slow.sdc``, and with ``final.v`` cut off after 200 kB
     - ``.../petrolia_dfs_shift_slow.sdc not found``, and ``Error: 171 .../final.v line 13307, syntax error``, ``sram_pins: func slow: sta session failed (1)``, exit 1 each
   * - ``scripts/clock_goals.py``
     - release-3's clock table, in the text format that the flow wrote before the table had a header, and a copy of a new table with one value changed to ``-0.2x1``
     - ``header has no column corner, figure, object, parasitics, value``, and ``clock_tree_8_repair.txt:15: value '-0.2x1' is not a number``, exit 1 each
   * - ``scripts/port_bindings.py``
     - release-3's base hand-off folder, whose constraints let the crossing bound catch the ``scan_out`` paths (run constraints-1)
     - ``FAIL: func slow scan_out max: bound by a path delay of 12.50 ns, expected 20.00``, ``FAIL: shift fast scan_out[7] min: no output check (-)``, ``port_bindings: FAIL: 6 sessions, 66 faults``, exit 1
   * - ``scripts/check_floorplan.py``, SRAM input drivers
     - release-3's placed database, whose SRAM inputs are driven from the core
     - ``FAIL 60 SRAM inputs share their driver``, ``FAIL 293 SRAM inputs driven from more than 20 um away``, ``check_floorplan: 2 failed``, exit 1
   * - ``scripts/check_floorplan.py``, channels and pockets
     - a placed database of trial-18 from before the legalizer was kept out of the pockets
     - ``FAIL 2 cells other than SRAM pin drivers inside hard channels and pockets ['wire3716', 'load_slew6279']``, exit 1
   * - ``scripts/old_driver_values.py``
     - ``--reset-values``, which runs release 1.3's model at its reset values instead of the driver's
     - ``FAIL`` on all five cases (for example ``count 1 width 140`` for the chirp cut at sample 1,500, and 16 entries and no detect for the drawn widths), ``old driver values: FAIL, 5 scenario(s)``, exit 1

The scan flush ran on a netlist written from the globally placed database
of trial-3 and on the placed database of trial-7 (8 chains, 7,424 flops,
longest 1,050), and passed both in about 5.5 minutes of Icarus simulation. The reset simulation passed on the RTL and on
the synthesized netlist of trial-2.
