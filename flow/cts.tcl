# Clock tree and repair after the tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] buffer_trees.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] port_skew.tcl]

read_db $results/5_place.odb
read_timing
set ::env(CLK_DFS_PERIOD) $::env(CLK_DFS_TARGET)
read_constraints $::env(FUNC_SDC)

# Release scan_en, as in placement, so that shift paths get hold repair
proc release_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
release_scan_enable
set_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*probe* *lpflow* *_0 *sdf* *sedf* *edf* *dlx* *dlr* *dlclkp* *clkdlybuf*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
report_worst_slack -max

# Give every tied input its own tie cell beside it
# One tie cell served all the constant pins of an SRAM, and its net to the far pins broke the antenna rule.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO

# Drive each gated clock from the strongest clock gate
# The wrapper instantiates sdlclkp_1, which gave clock pins behind small gates over 150 ps of slew
# at the typical corner.
set strong_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates [instances_of sky130_fd_sc_hd__sdlclkp_1]
foreach inst $gates { $inst swapMaster $strong_gate }
puts "Clock gates: [llength $gates] resized to sdlclkp_4"
estimate_parasitics -placement

# Replace the repair chains on high-fanout nets by trees
# repair_design buffers a long net for load slew along its Steiner trunk, so the far loads of a
# lag or reset net sit behind up to ten buffers in series. A tree puts every load two or three deep.
rebuild_buffer_chains $::env(CHAIN_DEPTH) 10 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8
remove_rebuffer_chains 3
estimate_parasitics -placement

# Repair slew and capacitance with a margin, since the antenna diodes that global route adds load the
# long nets again. It runs here on placement parasitics, because on global-route parasitics it had not
# finished after 17 minutes.
repair_design -slew_margin 50 -cap_margin 20
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Take the SRAM clock pins off the tree
# The tree builder puts macros and clock gates on a tree of their own, balanced only coarsely
# against the registers. The SRAM pins are joined to the nearest register leaf after the tree instead.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [instances_of sky130_sram_*] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk0 clk1}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk_dfs"} continue
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}
puts "Clock tree: [llength $macro_clocks] SRAM clock pins held off the tree"

# Build the trees
# Dummy loads are left out, since the tree builder finds no physical view for its inverter (CTS-0118).
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Net at the top of the buffers above a clock net: the clock port, or a clock gate's output
proc buffered_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}

# Join each SRAM clock pin to the nearest leaf net of the free clk_dfs tree
# A leaf below a clock gate would clock the macro only when that gate's enable is high.
set leaves {}
set macro_clock_buffers 0
foreach inst [$block getInsts] {
  if {![string match *clkbuf* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[[buffered_root [$output getNet]] getName] ne "clk_dfs"} continue
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { incr sinks }
  }
  if {$sinks} { lappend leaves [list [$output getNet] {*}[$inst getLocation]] }
}
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$length < $distance} { set distance $length; set best $net }
  }
  # Drive a far pin through a buffer beside it, so that the long wire ends at a buffer input
  if {$distance > 100000} {
    set name macro_clock_buffer_[incr macro_clock_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    [$buffer findITerm A] connect $best
    $iterm connect $output
  } else {
    $iterm connect $best
  }
  puts "Clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [expr {$distance / 1000.0}] um"
}
global_connect
repair_clock_nets

# Drive each clock from a buffer at its pin
# The port's own driver is only a buf_4, and took over 1 ns to reach the root buffer near the middle of the die.
foreach port {clk_dfs clk_reg} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] -buffer_name ${port}_pin_buffer
}
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_arrivals

# Bring the port registers within the skew rule for port paths
# The tree builder balances gated and free branches coarsely, and left the input valid and lag
# registers 0.63 ns after the mean, against a rule of 0.5 ns.
balance_port_registers clk_dfs 0.4e-9 0.15e-9 0.3e-9
detailed_placement
estimate_parasitics -placement
report_clock_arrivals

# Count port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
release_scan_enable
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold with a margin
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -verbose
remove_rebuffer_chains 3
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Report with scan_en held as in sign-off
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_arrivals
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage 6_1_cts
