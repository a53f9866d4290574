# Detailed route

source [file join [file dirname [info script]] common.tcl]

read_db $results/7_groute.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)

# Route
set start [clock seconds]
detailed_route -output_drc $::env(BUILD_DIR)/flow/8_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1
puts "Detailed route: [expr {[clock seconds] - $start}] s"

# Check antennas on the real wires
check_antennas -report_file $::env(BUILD_DIR)/flow/8_antenna.rpt

save_stage 8_route
