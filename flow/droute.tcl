# Detailed route

source [file join [file dirname [info script]] common.tcl]

read_db $results/7_groute.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc route {report} {
  set start [clock seconds]
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  puts "Detailed route: [expr {[clock seconds] - $start}] s"
}

# Route
route $::env(BUILD_DIR)/flow/8_route_drc.rpt

# Repair antennas on the real wires and route the changed nets again
# The router's detours can make a net longer than global route planned, so a round or two may be needed.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(BUILD_DIR)/flow/8_antenna_$round.rpt]
  puts "Detailed route: antenna round $round, $violations nets in violation"
  if {!$violations} break
  if {![repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30]} break
  global_connect
  route $::env(BUILD_DIR)/flow/8_route_drc_$round.rpt
}
check_placement -verbose

save_stage 8_route
