# Buffer trees for high-fanout nets

# Repair buffers carry a bare name, synthesized cells a hierarchical one
proc is_repair_buffer {cell} {
  set name [get_full_name $cell]
  expr {([string match load_slew* $name] || [string match wire* $name]) && [string match *__buf_* [get_property $cell ref_name]]}
}

proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] { return $pin }
  return ""
}

proc net_loads {net} {
  get_pins -quiet -of_objects $net -filter "direction == input"
}

# Net that feeds a repair buffer from outside the buffer network, and its depth
proc buffer_root {cell} {
  set depth 0
  while {1} {
    incr depth
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    set driver [net_driver $net]
    if {$driver eq ""} { return [list $net $depth] }
    set cell [get_cells -of_objects $driver]
    if {![is_repair_buffer $cell]} { return [list $net $depth] }
  }
}

# Repair buffers below a net and the loads they reach
proc buffer_network {net} {
  set buffers {}
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [net_loads $net] {
      set cell [get_cells -of_objects $pin]
      if {[is_repair_buffer $cell]} {
        lappend buffers $cell
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend loads $pin
      }
    }
  }
  list $buffers $loads
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $pin $x $y
}

# Split located pins into groups of at most size, and at most span across (width plus height), cutting the
# longer side at the median
proc split_pins {pins size {span 1e12}} {
  if {[llength $pins] < 2} { return [list $pins] }
  set xs [lmap item $pins { lindex $item 1 }]
  set ys [lmap item $pins { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && $width + $height <= $span} { return [list $pins] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [split_pins [lrange $sorted 0 $half-1] $size $span] [split_pins [lrange $sorted $half end] $size $span]
}

# Drive the loads of a net through a balanced tree of buffers, leaves first
# The tree is built in the database directly, because insert_buffer estimates the whole net again
# for each buffer, which takes hours on a reset net of several thousand loads.
proc build_buffer_tree {net fanout leaf_cell branch_cell} {
  set block [ord::get_db_block]
  set root [sta::sta_to_db_net $net]
  set pins {}
  foreach pin [net_loads $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    lassign [pin_location $pin] - x y
    lappend pins [list $iterm $x $y]
  }
  set master [[ord::get_db] findMaster $leaf_cell]
  set count 0
  while {[llength $pins] > $fanout} {
    set next {}
    foreach group [split_pins $pins $fanout] {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
      set name fanout_tree_[incr ::fanout_tree_count]
      while {[$block findInst $name] ne "NULL"} { set name fanout_tree_[incr ::fanout_tree_count] }
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm X] connect $output
      [$buffer findITerm A] connect $root
      lappend next [list [$buffer findITerm A] $x $y]
      incr count
    }
    set pins $next
    set master [[ord::get_db] findMaster $branch_cell]
  }
  return $count
}

# Replace each serial chain of repair buffers at least min_depth deep on a high-fanout net by a buffer tree
proc rebuild_buffer_chains {min_depth fanout leaf_cell branch_cell} {
  set roots [dict create]
  foreach cell [get_cells -quiet {load_slew* wire*}] {
    if {![is_repair_buffer $cell]} continue
    lassign [buffer_root $cell] net depth
    set name [get_full_name $net]
    if {![dict exists $roots $name] || [lindex [dict get $roots $name] 0] < $depth} { dict set roots $name [list $depth $net] }
  }
  set removed 0
  set inserted 0
  set nets 0
  dict for {name root} $roots {
    lassign $root depth net
    if {$depth < $min_depth} continue
    lassign [buffer_network $net] buffers loads
    # Leave repeaters on nets with few loads, which need no tree
    if {![llength $buffers] || [llength $loads] <= 2 * $fanout} continue
    # Name the buffers exactly: an empty list would strip every buffer in the design
    remove_buffers {*}[lmap cell $buffers { get_full_name $cell }]
    set net [get_nets -of_objects [lindex $loads 0]]
    incr removed [llength $buffers]
    incr inserted [build_buffer_tree $net $fanout $leaf_cell $branch_cell]
    incr nets
    puts "Buffer tree: [get_full_name $net], [llength $loads] loads, chain of $depth replaced"
  }
  global_connect
  puts "Buffer trees: $nets nets, $removed chain buffers removed, $inserted tree buffers inserted"
}

# Remove serial chains of rebuffer cells, at least min_length long, that setup repair leaves on single-load nets
# Such a chain of unit buffers only adds delay: one of 19 added 3.2 ns to a lag-product path.
proc remove_rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set names {}
  set chains 0
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    # Start only at the head of a chain
    set input [[$inst findITerm A] getNet]
    set head 1
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} { set head 0 }
    }
    if {!$head} continue
    set chain [list [$inst getName]]
    set current $inst
    while {1} {
      set loads [lmap iterm [[[$current findITerm X] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] != 1} break
      set next [[lindex $loads 0] getInst]
      if {![string match rebuffer* [$next getName]]} break
      lappend chain [$next getName]
      set current $next
    }
    if {[llength $chain] < $min_length} continue
    lappend names {*}$chain
    incr chains
  }
  # Name the buffers exactly: an empty list would strip every buffer in the design
  if {[llength $names]} { remove_buffers {*}$names }
  puts "Rebuffer chains: $chains chains, [llength $names] buffers removed"
}
