# Detailed route of an ECO round

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow route_attempt.tcl]

set output $::env(ECO_OUTPUT)
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set route_label ECO
set clear_list $output/clear_nets.txt

read_db $output/unrouted.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
drop_listed_nets

# Count the violations that the router left
proc violations_in {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
}

# Route, then repair antennas on the new wiring and route again
route $output/route_drc.rpt
set report $output/route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $output/antenna_$round.rpt]
  puts "ECO: antenna round $round, $antennas nets in violation"
  if {!$antennas} break
  if {![repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30]} break
  global_connect
  set report $output/route_drc_$round.rpt
  route $report
}
set violations [violations_in $report]
puts "ECO: $violations router violations in [file tail $report]"

# Fill and write the round's views
filler_placement $fill_cells
global_connect
check_placement -verbose
if {$violations} {
  write_db $output/violations.odb
  fail "the router left $violations violations, database written to $output/violations.odb"
}
write_db $output/final.odb
write_def $output/final.def
write_verilog -remove_cells [concat $fill_cells sky130_fd_sc_hd__tapvpwrvgnd_1] $output/final.v
puts "ECO: wrote $output/final.odb, .def and .v"
