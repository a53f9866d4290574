# Port registers near the clock's mean arrival

# First net above a clock leaf that no buffer drives: the clock port or a clock gate's output
proc clock_domain_root {net} {
  while {1} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} { return [get_full_name $net] }
    set cell [get_cells -of_objects $driver]
    if {![string match *clkbuf* [get_property $cell ref_name]]} { return [get_full_name $net] }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

# Move each port register that is clocked further than limit from the mean at the slow corner onto the
# nearest net of its own gated or free tree whose buffer switches within target of the mean
proc balance_port_registers {clock limit target} {
  set registers [port_registers]
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means slow]

  # Arrival, root and place of every net that a clock buffer drives, leaves and branches alike
  set candidates [dict create]
  foreach cell [get_cells -quiet -filter "ref_name =~ *clkbuf*" *] {
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set arrivals [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise 1]
    if {![dict exists $arrivals $clock slow]} continue
    set arrival [dict get $arrivals $clock slow]
    if {abs($arrival - $mean) > $target} continue
    set net [get_nets -of_objects $output]
    lassign [[sta::sta_to_db_pin $output] getAvgXY] found x y
    dict lappend candidates [clock_domain_root $net] [list [sta::sta_to_db_net $net] $x $y]
  }

  # Move the registers outside the limit
  set moved 0
  dict for {pin corners} $pins {
    if {![dict exists $registers [get_full_name [$pin instance]]]} continue
    set offset [expr {[dict get $corners slow] - $mean}]
    if {abs($offset) <= $limit} continue
    set root [clock_domain_root [get_nets -of_objects $pin]]
    if {![dict exists $candidates $root]} {
      puts [format "Port skew: %s %+.3f ns, no net of %s near the mean" [get_full_name $pin] [expr {$offset * 1e9}] $root]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set distance 1e12
    foreach leaf [dict get $candidates $root] {
      lassign $leaf net leaf_x leaf_y
      set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$length < $distance} { set distance $length; set best $net }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "Port skew: %s %+.3f ns, moved to %s, %.0f um" [get_full_name $pin] [expr {$offset * 1e9}] [$best getName] [expr {$distance / 1000.0}]]
  }
  puts "Port skew: $moved port registers moved"
}
