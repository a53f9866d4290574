# Detailed route from an unrouted database

# Drop the wires of the nets named by earlier attempts
proc drop_listed_nets {} {
  if {![file exists $::clear_list]} return
  set file [open $::clear_list]
  set names [read $file]
  close $file
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    puts "$::route_label: wires of $name dropped, named by an earlier attempt"
  }
}

# Net of a pin as the router names it
proc net_of_pin {name} {
  set block [ord::get_db_block]
  foreach form [list $name [string map {\\ ""} $name]] {
    set inst [$block findInst [join [lrange [split $form /] 0 end-1] /]]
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
    puts "$::route_label: detailed route took [expr {[clock seconds] - $start}] s"
    return
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![string match *DRT-1231* $error$text] || ![llength $pins]} { error $error }
  set file [open $::clear_list a]
  foreach {match name} $pins {
    set net [net_of_pin $name]
    puts $file $net
    puts "$::route_label: no access point on $name, net $net listed to be dropped"
  }
  close $file
  exit 3
}
