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

# Drive each port register that is clocked further than limit from the mean at the slow corner through a
# buffer of its own, from the nearest net of its own gated or free tree whose buffer switches about one
# buffer delay ahead of the mean. A plain move onto such a net left a long clock wire with 386 ps of slew.
proc balance_port_registers {clock limit target buffer_delay} {
  set registers [port_registers]
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means slow]
  set wanted [expr {$mean - $buffer_delay}]

  # Arrival, root and place of every net that a clock buffer drives, leaves and branches alike
  set candidates [dict create]
  foreach cell [get_cells -quiet -filter "ref_name =~ *clkbuf*" *] {
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set arrivals [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise 1]
    if {![dict exists $arrivals $clock slow]} continue
    set arrival [dict get $arrivals $clock slow]
    if {abs($arrival - $wanted) > $target} continue
    set net [get_nets -of_objects $output]
    lassign [[sta::sta_to_db_pin $output] getAvgXY] found x y
    dict lappend candidates [clock_domain_root $net] [list [sta::sta_to_db_net $net] $x $y]
  }

  # Group the registers outside the limit by the leaf that clocks them
  set groups [dict create]
  dict for {pin corners} $pins {
    if {![dict exists $registers [get_full_name [$pin instance]]]} continue
    set offset [expr {[dict get $corners slow] - $mean}]
    if {abs($offset) <= $limit} continue
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin $offset]
  }

  # Give each group a buffer at its centre, fed from the nearest candidate of its tree
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
  set moved 0
  dict for {leaf members} $groups {
    set root [clock_domain_root [get_nets $leaf]]
    if {![dict exists $candidates $root]} {
      puts "Port skew: [llength $members] registers on $leaf, no net of $root near the mean"
      continue
    }
    set iterms [lmap member $members { sta::sta_to_db_pin [lindex $member 0] }]
    set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set best ""
    set distance 1e12
    foreach candidate [dict get $candidates $root] {
      lassign $candidate net net_x net_y
      set length [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$length < $distance} { set distance $length; set best $net }
    }
    set name port_skew_buffer_[incr ::port_skew_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    [$buffer findITerm A] connect $best
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    incr moved [llength $iterms]
    puts [format "Port skew: %d registers on %s, worst %+.3f ns, now behind %s from %s, %.0f um" [llength $iterms] $leaf \
      [expr {[tcl::mathfunc::max {*}[lmap member $members { expr {abs([lindex $member 1])} }]] * 1e9}] $name [$best getName] [expr {$distance / 1000.0}]]
  }
  global_connect
  puts "Port skew: $moved port registers moved"
}
