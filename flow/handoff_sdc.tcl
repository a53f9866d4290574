# Plain hand-off constraints

source [file join [file dirname [info script]] common.tcl]

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set library [dict get [list slow $::env(SLOW_CORNER) fast $::env(FAST_CORNER) typical $::env(TYPICAL_CORNER)] $corner]
set handoff $results/handoff

# Load the routed block at one corner with the hand-off parasitics
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$library.lib
foreach macro $::env(SRAM_MACROS) { read_liberty $views/$macro.lib }
read_db $results/final.odb
read_spef $handoff/${design}_$corner.spef

# Read the mode's constraints with the tree built, so that port budgets take their reference registers
set ::clock_tree_built 1
read_constraints [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set_propagated_clock [all_clocks]
set written $::env(SCRATCH_DIR)/${design}_${mode}_$corner.written.sdc
file mkdir [file dirname $written]
write_sdc -no_timestamp -digits 6 $written

# Replace each reference register by its clock arrival at this corner: late for -max, early for -min.
# An input delay counts from the register's arrival, and an output delay's required time does too.
# The timer drops the reference's latency from an output's required time on a path bounded by
# set_max_delay -ignore_clock_latency, so an output whose worst path is one keeps its bare budget.
proc bounded_without_latency {port side} {
  set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  expr {[llength $ends] && [[lindex $ends 0] is_path_delay]}
}

set references {}
set lines {}
set bare {}
set source [open $written]
foreach line [split [read $source] \n] {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*\[get_ports \{([^\}]+)\}\])$} $line -> command value before pin after port]} {
    lappend lines $line
    continue
  }
  set options "$before $after"
  set side [expr {[regexp {(^| )-max( |$)} $options] ? "max" : [regexp {(^| )-min( |$)} $options] ? "min" : ""}]
  if {$side eq "" || [regexp {\-clock_fall|\-rise |\-fall } $options]} { fail "unexpected reference delay: $line" }
  set arrival [get_property [get_pins $pin] arrival_${side}_rise]
  if {![string is double -strict $arrival]} { fail "no $side arrival at $pin" }
  dict set references $pin $side $arrival
  if {$command eq "set_input_delay"} {
    set delay [expr {$value + $arrival}]
  } elseif {[bounded_without_latency $port $side]} {
    set delay $value
    lappend bare $port
  } else {
    set delay [expr {$value - $arrival}]
  }
  lappend lines [format "%s %.6f %s %s" $command $delay $before $after]
}
close $source

# Write the plain file with the references it used
set period [get_property [get_clocks clk_dfs] period]
set plain [open $handoff/${design}_${mode}_$corner.sdc w]
puts $plain "# Petrolia-DFS [dict get {func functional shift {scan shift}} $mode] mode, $library, routed block"
puts $plain "#"
puts $plain "# Port budgets count from the mean clock arrival at the registers. Each port delay below is the budget"
puts $plain "# with the arrival at a reference register of this layout added (inputs) or taken away (outputs):"
dict for {pin sides} $references {
  puts $plain [format "#   %-72s late %.4f ns, early %.4f ns" $pin [dict get $sides max] [dict get $sides min]]
}
if {[llength $bare]} {
  puts $plain "# These outputs keep their bare budget, because their worst path is bounded by set_max_delay"
  puts $plain "# -ignore_clock_latency, which drops the reference's latency: [join [lsort -unique $bare]]"
}
puts $plain [format "# clk_dfs period %.4f ns. Read with the netlist, this corner's Liberty and SPEF; no other file is needed." $period]
puts $plain "# Written by flow/handoff_sdc.tcl from [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]."
puts $plain [join $lines \n]
close $plain
puts "Hand-off: wrote $handoff/${design}_${mode}_$corner.sdc with [dict size $references] reference registers"
