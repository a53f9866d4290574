# Libraries, corners and shared procedures

set design  $::env(DESIGN)
set results $::env(RESULTS_DIR)
set views   $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(NUM_THREADS)

proc fail {message} {
  puts "Error: $message"
  exit 1
}

# Physical views
proc read_physical {} {
  global platform views
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach macro $::env(SRAM_MACROS) { read_lef $views/$macro.lef }
}

# Timing views: slow for setup, fast for hold; the SRAMs have only their typical view
proc read_timing {} {
  global views
  define_corners slow fast
  foreach {corner name} [list slow $::env(SLOW_CORNER) fast $::env(FAST_CORNER)] {
    read_liberty -corner $corner $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$name.lib
    foreach macro $::env(SRAM_MACROS) { read_liberty -corner $corner $views/$macro.lib }
  }
}

# Read a mode's constraints and stop on any warning, so that a name that matches nothing fails the run
proc read_constraints {sdc} {
  set ::constraint_warnings 0
  trace add execution ::sta::sta_warn enter count_constraint_warning
  set status [catch {read_sdc $sdc} error]
  trace remove execution ::sta::sta_warn enter count_constraint_warning
  if {$status} { fail "$sdc: $error" }
  if {$::constraint_warnings} { fail "$sdc: $::constraint_warnings warnings while reading" }
}

proc count_constraint_warning {args} {
  incr ::constraint_warnings
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

# Instances of a master whose name matches a pattern
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  puts "Saved $results/$name.odb"
}
