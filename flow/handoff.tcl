# Hand-off views at one corner

source [file join [file dirname [info script]] common.tcl]

set corner $::env(HANDOFF_CORNER)
set library [dict get [list slow $::env(SLOW_CORNER) fast $::env(FAST_CORNER) typical $::env(TYPICAL_CORNER)] $corner]
set handoff $results/handoff
file mkdir $handoff

read_db $results/final.odb

# Write the abstract before extraction, which changes the wiring in memory
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  puts "Hand-off: wrote $handoff/$design.lef"
}

# Load one corner only, since with several loaded a view takes another corner's delays
define_corners $corner
read_liberty -corner $corner $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$library.lib
foreach macro $::env(SRAM_MACROS) { read_liberty -corner $corner $views/$macro.lib }

# Extract this corner with the sign-off's rules and cut resistances
set spef $handoff/${design}_$corner.spef
extract_corner $corner $spef
puts "Hand-off: wrote $spef"

# Read the functional constraints with the tree built. The ECO revision's period comes from the environment.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_clock_properties

# Timing model without the outside drivers and loads, which the integrating level supplies
# write_timing_model would count the input driver into every arc. The loads change after the
# parasitics were read, so read them again to time the new loads.
set_drive 0 [all_inputs]
set_load 0 [all_outputs]
set_clock_latency -source 0 [all_clocks]
read_spef $spef
write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
puts "Hand-off: wrote $handoff/${design}_$corner.lib"
