# Detailed route of an ECO round

source [file join [file dirname [info script]] .. flow common.tcl]

set output $::env(ECO_OUTPUT)
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set clear_list $output/clear_nets.txt

read_db $output/unrouted.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# Drop the wires of the nets named by earlier attempts
if {[file exists $clear_list]} {
  set file [open $clear_list]
  set names [read $file]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    puts "ECO: wires of $name dropped, named by an earlier attempt"
  }
}

# Net of a pin as the router names it
proc net_of_pin {name} {
  foreach form [list $name [string map {\\ ""} $name]] {
    set inst [$::block findInst [join [lrange [split $form /] 0 end-1] /]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [lindex [split $form /] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [[$iterm getNet] getName] }
  }
  error "no net found for pin $name"
}

# Route, and stop with status 3 when the router finds a pin without an access point (DRT-1231)
# A second detailed route in the same session started from the first one's partial wiring, and left
# about 170 shorts that no iteration removed. The pin's net is listed, and make starts the route again
# from the unrouted database with that net's wires dropped as well.
proc route {report} {
  set start [clock seconds]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} error]
  set text [utl::teeStringEnd]
  if {!$failed} {
    puts "ECO: detailed route took [expr {[clock seconds] - $start}] s"
    return
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![string match *DRT-1231* $error$text] || ![llength $pins]} { error $error }
  set file [open $::clear_list a]
  foreach {match name} $pins {
    set net [net_of_pin $name]
    puts $file $net
    puts "ECO: no access point on $name, net $net listed to be dropped"
  }
  close $file
  exit 3
}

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
