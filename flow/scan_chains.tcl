# Scan chain stitching by location

proc flop_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops along narrow upright columns, north to south and back, so that a chain leaves and
# returns at the north edge, where its scan ports are.
proc snake_order {flops column_width} {
  if {![llength $flops]} { return {} }
  set xs [lmap flop $flops { lindex [flop_location $flop] 0 }]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * int(ceil(($right - $left + 1) / (2.0 * $column_width))))}]
  set width [expr {($right - $left + 1) / double($columns)}]
  set keyed {}
  foreach flop $flops {
    lassign [flop_location $flop] x y
    set column [expr {min($columns - 1, int(($x - $left) / $width))}]
    set key [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $key [$flop getName] $flop]
  }
  lmap item [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $keyed]]] { lindex $item 3 }
}

# Split flops sorted by x into slabs of equal count
proc split_by_x {flops count} {
  set sorted [lmap item [lsort -index 0 -integer [lsort -index 1 \
    [lmap flop $flops { list [lindex [flop_location $flop] 0] [$flop getName] $flop }]]] { lindex $item 2 }]
  set slabs {}
  set total [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend slabs [lrange $sorted $first $last]
  }
  return $slabs
}

proc port_of {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name" }
  return $bterm
}

# Remove buffers and tie cells that drive nothing any more. Nets are carried by name and looked up
# again at each visit, in name order, so that no handle is kept once its object is destroyed: a net
# that lost its last load may be queued by several removed buffers and destroyed on an earlier visit.
proc remove_dead_drivers {block net_names} {
  set removed 0
  set net_names [lsort -unique $net_names]
  while {[llength $net_names]} {
    set next {}
    foreach name $net_names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set loads 0
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
      }
      if {$loads} continue
      # A driver goes only when all of its outputs are on this net (a tie cell has two)
      set dead_insts [dict create]
      foreach driver $drivers {
        set inst [$driver getInst]
        if {![regexp {__(buf|conb)_} [[$inst getMaster] getName]]} continue
        set alive 0
        foreach iterm [$inst getITerms] {
          set other [$iterm getNet]
          if {[$iterm isOutputSignal] && $other ne "NULL" && [$other getName] ne $name} { set alive 1 }
        }
        if {!$alive} { dict set dead_insts [$inst getName] $inst }
      }
      foreach inst [dict values $dead_insts] {
        foreach iterm [$inst getITerms] {
          set other [$iterm getNet]
          if {$other ne "NULL" && [$iterm isInputSignal]} { lappend next [$other getName] }
        }
        odb::dbInst_destroy $inst
        incr removed
      }
      if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    }
    set net_names [lsort -unique $next]
  }
  return $removed
}

proc stitch_scan_chains {chain_count json_file} {
  set block [ord::get_db_block]

  # Gather the scan flops by clock
  set domains [dict create]
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst scan_clock]
    if {$property eq "NULL"} continue
    dict lappend domains [$property getValue] $inst
  }
  if {![dict size $domains]} { fail "no scan flops" }

  # Give each clock chains in proportion to its flops, at least one
  set total 0
  dict for {clock flops} $domains { incr total [llength $flops] }
  set shares [dict create]
  set given 0
  foreach clock [lsort [dict keys $domains]] {
    set share [expr {max(1, int(floor($chain_count * [llength [dict get $domains $clock]] / double($total))))}]
    dict set shares $clock $share
    incr given $share
  }
  set largest ""
  dict for {clock flops} $domains {
    if {$largest eq "" || [llength $flops] > [llength [dict get $domains $largest]]} { set largest $clock }
  }
  dict incr shares $largest [expr {$chain_count - $given}]

  # Cut each clock's flops into west-to-east slabs and order each one
  set chains {}
  foreach clock [lsort -decreasing [dict keys $domains]] {
    foreach slab [split_by_x [dict get $domains $clock] [dict get $shares $clock]] {
      lappend chains [list $clock [snake_order $slab 20000]]
    }
  }

  # Stitch
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set dead {}
  set records {}
  set index 0
  foreach chain $chains {
    lassign $chain clock flops
    set scan_in [port_of $block "scan_in\[$index\]"]
    set scan_out [port_of $block "scan_out\[$index\]"]

    set previous [$scan_in getNet]
    foreach flop $flops {
      [$flop findITerm SCD] connect $previous
      set previous [[$flop findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm Q] connect $previous
      }
    }

    # Drive the scan output through a buffer at its pin, in place of the tie-off
    lappend dead [[$scan_out getNet] getName]
    set output_net [odb::dbNet_create $block "scan_out_chain$index"]
    $scan_out connect $output_net
    set buffer [odb::dbInst_create $block $master "scan_out_buffer$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $output_net
    set pin [lindex [$scan_out getBPins] 0]
    set box [$pin getBBox]
    $buffer setLocation [expr {[$box xMin]}] [expr {[$box yMin] - 10000}]
    $buffer setPlacementStatus PLACED

    set names [lmap flop $flops { string map {\\ ""} [$flop getName] }]
    lappend records [format "    {\"chain\": %d, \"clock\": \"%s\", \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d,\n     \"flops\": \[%s\]}" \
      $index $clock $index $index [llength $flops] [join [lmap name $names { format {"%s"} $name }] ", "]]
    puts "Scan: chain $index, $clock, [llength $flops] flops"
    incr index
  }
  puts "Scan: [remove_dead_drivers $block $dead] tie-off cells removed"

  set file [open $json_file w]
  puts $file "\{\n  \"scan_enable\": \"scan_en\",\n  \"chains\": \[\n[join $records ",\n"]\n  \]\n\}"
  close $file
}
