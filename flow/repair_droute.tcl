# Detailed route of a routed repair pass

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]

# Replace the plain route of routing.tcl, which the antenna rounds call, by one that stops on DRT-1231
source [file join [file dirname [info script]] route_attempt.tcl]

set stage $::env(REPAIR_TO)
set route_label "Routed repair"
set clear_list $::env(SCRATCH_DIR)/${stage}_clear_nets.txt

read_db $::env(SCRATCH_DIR)/${stage}_unrouted.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
drop_listed_nets

# Count the nets that have pins to join but no wires
set unwired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unwired }
}
puts "$route_label: $unwired nets to route"

# Route with antenna rounds, unless the pass changed no cell
if {$unwired} { route_with_antennas $stage }

save_stage $stage
