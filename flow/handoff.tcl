# Hand-off views at one corner

source [file join [file dirname [info script]] common.tcl]

# Load one corner only, since with several loaded a view takes another corner's delays
set corner $::env(HANDOFF_CORNER)
set library [dict get [list slow $::env(SLOW_CORNER) fast $::env(FAST_CORNER) typical $::env(TYPICAL_CORNER)] $corner]
set handoff $results/handoff
file mkdir $handoff

read_db $results/final.odb
define_corners $corner
read_liberty -corner $corner $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$library.lib
foreach macro $::env(SRAM_MACROS) { read_liberty -corner $corner $views/$macro.lib }
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
if {$corner eq "slow"} { write_sdc -no_timestamp $handoff/$design.sdc }

# Extract once with the kit's rules, which have one nominal corner, and share the result
if {$corner eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff/$design.spef
}
read_spef $handoff/$design.spef

# Timing model without the outside drivers and loads, which the integrating level supplies
# write_timing_model would count the input driver into every arc.
set_drive 0 [all_inputs]
set_load 0 [all_outputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
puts "Hand-off: wrote $handoff/${design}_$corner.lib"

# Abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  puts "Hand-off: wrote $handoff/$design.lef, .sdc and .spef"
}
