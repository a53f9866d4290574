# Floorplan, macros, pins and taps

source [file join [file dirname [info script]] common.tcl]

read_db $results/2_scan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Outline fixed at RTL freeze, so that a later change of cell area can't move it
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/make_tracks.tcl

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "Floorplan: die %.2f x %.2f um, core (%.2f %.2f) to (%.2f %.2f), utilization %.1f%%" \
  $die_width $die_height $core_left $core_bottom $core_right $core_top \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Find the macros by master and hierarchy
set fit {}
set records {}
set bursts {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set name [$inst getName]
  switch -glob -- [[$inst getMaster] getName] {
    *32x512* { lappend records $inst }
    *32x256* {
      if {[regexp {u_lane([01])\.} $name -> lane]} {
        dict set fit $lane $inst
      } else {
        lappend bursts $inst
      }
    }
  }
}
if {[dict size $fit] != 2 || [llength $records] != 3 || [llength $bursts] != 2} {
  fail "expected 2 fit windows, 3 pulse record and 2 burst entry macros"
}
foreach lane {0 1} { puts "Floorplan: FIT$lane [[dict get $fit $lane] getName]" }
foreach index {0 1 2} { puts "Floorplan: PR$index [[lindex $records $index] getName]" }
foreach index {0 1} { puts "Floorplan: BR$index [[lindex $bursts $index] getName]" }

# Place macros with a routing channel to the core edge
# Put each macro's top edge 0.8 um above a multiple of 6.9 um, where SRAM pins were found to route.
set channel $::env(MACRO_CHANNEL)
set spacing $::env(MACRO_SPACING)
set grid $::env(MACRO_TOP_GRID)
set offset $::env(MACRO_TOP_OFFSET)

# Snap x to the site grid, away from the neighbour that the position was measured from.
proc place_sram {inst x top orientation {snap ceil}} {
  set height [um [[$inst getMaster] getHeight]]
  set x [expr {[tcl::mathfunc::$snap [expr {$x / 0.46}]] * 0.46}]
  $inst setOrient $orientation
  $inst setLocation [dbu 0] [dbu 0]
  set box [$inst getBBox]
  $inst setLocation [expr {[dbu $x] - [$box xMin]}] [expr {[dbu [expr {$top - $height}]] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

proc width_of {inst} { um [[$inst getMaster] getWidth] }
proc north_top {} {
  global core_top channel grid offset
  expr {floor(($core_top - $channel - $offset) / $grid) * $grid + $offset}
}
proc south_top {inst} {
  global core_bottom channel grid offset
  set height [um [[$inst getMaster] getHeight]]
  expr {ceil(($core_bottom + $channel + $height - $offset) / $grid) * $grid + $offset}
}

# North row: the fit window's read port and the record ports face the band
set top [north_top]
place_sram [dict get $fit 0] [expr {$core_left + $channel}] $top MX
set x [expr {$core_right - $channel - [width_of [lindex $records 1]]}]
place_sram [lindex $records 1] $x $top R0 floor
set x [expr {[um [[[lindex $records 1] getBBox] xMin]] - $spacing - [width_of [lindex $records 0]]}]
place_sram [lindex $records 0] $x $top R0 floor

# South row: FIT1 at the west end, PR2 and the burst entries packed at the east end
place_sram [dict get $fit 1] [expr {$core_left + $channel}] [south_top [dict get $fit 1]] R0
set x [expr {$core_right - $channel}]
foreach inst [list [lindex $bursts 1] [lindex $bursts 0] [lindex $records 2]] {
  set x [expr {$x - [width_of $inst]}]
  place_sram $inst $x [south_top $inst] MX floor
  set x [expr {[um [[$inst getBBox] xMin]] - $spacing}]
}

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "Floorplan: %-60s %s %.2f %.2f %.2f %.2f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Check macro legality: inside the core, on the manufacturing grid, apart from each other
set grid_dbu [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid_dbu || [$box yMin] % $grid_dbu} { fail "[$inst getName] is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMax] > [$second xMin] && [$second xMax] > [$box xMin] && [$box yMax] > [$second yMin] && [$second yMax] > [$box yMin]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Keep-outs
proc blockage {x1 y1 x2 y2 {soft 0}} {
  set blockage [odb::dbBlockage_create $::block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  if {$soft} { $blockage setSoft }
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Hard channels along the outer faces and at the row ends
set north [list [dict get $fit 0] [lindex $records 0] [lindex $records 1]]
set south [list [dict get $fit 1] [lindex $records 2] [lindex $bursts 0] [lindex $bursts 1]]

# Cover each group of neighbouring macros with one strip, so that no cell sits at a channel's mouth.
proc outer_strips {row y_edge} {
  set start [box_of [lindex $row 0]]
  set previous $start
  set lowest [lindex $start 1]
  foreach inst [concat [lrange $row 1 end] {{}}] {
    set box [expr {$inst eq "" ? {} : [box_of $inst]}]
    if {$box eq "" || [lindex $box 0] - [lindex $previous 2] > 4 * $::spacing} {
      if {$y_edge > [lindex $start 3]} {
        blockage [lindex $start 0] [lindex $start 3] [lindex $previous 2] $y_edge
      } else {
        blockage [lindex $start 0] $y_edge [lindex $previous 2] $lowest
      }
      set start $box
      set lowest [lindex $box 1]
    }
    set previous $box
    if {$box ne ""} { set lowest [expr {max($lowest, [lindex $box 1])}] }
  }
}
outer_strips $north $core_top
outer_strips $south $core_bottom
foreach row [list $north $south] edge [list $core_top $core_bottom] {
  lassign [box_of [lindex $row 0]] x1 y1 x2 y2
  blockage $core_left [expr {min($y1, $edge)}] $x1 [expr {max($y2, $edge)}]
  lassign [box_of [lindex $row end]] x1 y1 x2 y2
  blockage $x2 [expr {min($y1, $edge)}] $core_right [expr {max($y2, $edge)}]
}

# Soft channels between neighbouring macros
foreach row [list $north $south] {
  for {set index 0} {$index < [llength $row] - 1} {incr index} {
    lassign [box_of [lindex $row $index]] - y1 x1 y2
    lassign [box_of [lindex $row [expr {$index + 1}]]] x2 y3 - y4
    if {$x2 - $x1 > 4 * $spacing} continue
    blockage $x1 [expr {max($y1, $y3)}] $x2 [expr {min($y2, $y4)}] 1
  }
}

# Pins
proc place_group {pins layer edge from to} {
  global die_width die_height
  set count [llength $pins]
  if {$layer eq "met3"} { set pitch 0.68; set track 0.34 } else { set pitch 0.46; set track 0.23 }
  set step [expr {($to - $from) / double($count)}]
  for {set index 0} {$index < $count} {incr index} {
    set position [expr {$from + ($index + 0.5) * $step}]
    set position [expr {round(($position - $track) / $pitch) * $pitch + $track}]
    switch $edge {
      west  { set location [list 0 $position]; set size {1.2 0.3} }
      east  { set location [list $die_width $position]; set size {1.2 0.3} }
      north { set location [list $position $die_height]; set size {0.3 1.2} }
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Scan ports run west to east with the chain number, as the chains do
proc scan_bus {name} { lreverse [bus $name 8] }

set pin_margin $::env(PIN_MARGIN)

# West edge: lane 0 above clk_dfs, lane 1 below, within the band
lassign [box_of [dict get $fit 0]] - band_top - -
lassign [box_of [dict get $fit 1]] - - - band_bottom
set band_top [expr {$band_top - $pin_margin}]
set band_bottom [expr {$band_bottom + $pin_margin}]
set middle [expr {($band_top + $band_bottom) / 2.0}]
set lane0 [concat seg0_valid [bus seg0_i 12] [bus seg0_q 12]]
set lane1 [concat seg1_valid [bus seg1_i 12] [bus seg1_q 12]]
place_group [lreverse $lane0] met3 west [expr {$middle + $pin_margin}] $band_top
place_group clk_dfs met3 west [expr {$middle - 1}] [expr {$middle + 1}]
place_group $lane1 met3 west $band_bottom [expr {$middle - $pin_margin}]

# East edge: lane 0 events, detect, lane 1 events
lassign [box_of [lindex $records 1]] - band_top - -
lassign [box_of [lindex $bursts 1]] - - - band_bottom
set band_top [expr {$band_top - $pin_margin}]
set band_bottom [expr {$band_bottom + $pin_margin}]
set third [expr {($band_top - $band_bottom) / 3.0}]
foreach lane {0 1} {
  set events($lane) [concat evt_pulse${lane}_valid [bus evt_pulse${lane}_slope 16] [bus evt_pulse${lane}_freq 16] \
    [bus evt_pulse${lane}_width 16] evt_pulse${lane}_cut evt_pulse${lane}_cont evt_pulse${lane}_short]
}
set detect [concat evt_detect evt_detect_lane [bus evt_detect_count 8]]
place_group [lreverse $events(0)] met3 east [expr {$band_top - $third}] $band_top
place_group [lreverse $detect] met3 east [expr {$band_bottom + $third + $third / 3.0}] [expr {$band_top - $third - $third / 3.0}]
place_group $events(1) met3 east $band_bottom [expr {$band_bottom + $third}]

# North edge: register port, resets and scan, in the gap between FIT0 and PR0
lassign [box_of [dict get $fit 0]] - - field_left -
lassign [box_of [lindex $records 0]] field_right - - -
set north_pins [concat [scan_bus scan_in] scan_en scan_mode [bus reg_wdata 32] [bus reg_addr 8] reg_write reg_req \
  rst_reg_n clk_reg rst_dfs_n reg_ack [bus reg_rdata 32] [scan_bus scan_out]]
place_group $north_pins met2 north [expr {$field_left + $pin_margin}] [expr {$field_right - $pin_margin}]

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { puts "Floorplan: pin [$bterm getName] not placed"; incr unplaced }
}
if {$unplaced} { fail "$unplaced pins not placed" }

# Rows and taps
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# Cut the rows under the hard channels too, since a row there would get no cell and no tap
set min_row_width [dbu 14]
set cut 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
    set site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set name [$row getName]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    incr cut
    set left_sites [expr {([$area xMin] - $x) / $pitch}]
    if {$left_sites * $pitch >= $min_row_width} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_sites $pitch
    }
    set right_x [expr {$x + (([$area xMax] - $x + $pitch - 1) / $pitch) * $pitch}]
    set right_sites [expr {($row_end - $right_x) / $pitch}]
    if {$right_sites * $pitch >= $min_row_width} {
      odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right_sites $pitch
    }
  }
}
puts "Floorplan: $cut rows cut under hard channels"

# Give back rows under the hard channels beside the SRAM inputs that face the core's edge
# Each such pin is driven from a cell beside it. Along a north or south face the rows run the length of
# the channel, so that their rails join the core's rails at its end, and stand as deep as the pocket depth.
# Along a west or east face they fill the channel's width, which holds a met4 strap, from the first to the
# last pin and a margin.
set depth $::env(MACRO_POCKET_DEPTH)
set halo 2
set margin 15
set site [[lindex [$block getRows] 0] getSite]
set row_height [um [$site getHeight]]
set pitch [$site getWidth]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set pockets 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  lassign [list [um [$area xMin]] [um [$area yMin]] [um [$area xMax]] [um [$area yMax]]] area_x1 area_y1 area_x2 area_y2

  # Find the macro faces beside the channel that carry inputs
  set faces {}
  set along {}
  set beside {}
  foreach inst $macros {
    lassign [box_of $inst] macro_x1 macro_y1 macro_x2 macro_y2
    if {$macro_x2 > $area_x1 && $macro_x1 < $area_x2} { lappend beside [list $macro_y1 $macro_y2] }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
      lassign [$iterm getAvgXY] found x y
      set x [um $x]
      set y [um $y]
      if {abs($y - $macro_y2) < 1 && $area_y1 <= $macro_y2 + 1 && $area_y2 > $macro_y2 && $x > $area_x1 && $x < $area_x2} {
        dict set faces north 1
      } elseif {abs($y - $macro_y1) < 1 && $area_y2 >= $macro_y1 - 1 && $area_y1 < $macro_y1 && $x > $area_x1 && $x < $area_x2} {
        dict set faces south 1
      } elseif {abs($x - $macro_x1) < 1 && $area_x2 >= $macro_x1 - 1 && $area_x1 < $macro_x1 && $y > $area_y1 && $y < $area_y2} {
        dict set faces west 1
        dict lappend along west $y
      } elseif {abs($x - $macro_x2) < 1 && $area_x1 <= $macro_x2 + 1 && $area_x2 > $macro_x2 && $y > $area_y1 && $y < $area_y2} {
        dict set faces east 1
        dict lappend along east $y
      }
    }
  }
  if {[dict size $faces] > 1} { fail "channel at $area_x1 $area_y1 has inputs on more than one face" }
  if {![dict size $faces]} continue
  set face [lindex [dict keys $faces] 0]
  switch $face {
    north {
      set bottom [expr {[tcl::mathfunc::max {*}[lmap item $beside { lindex $item 1 }]] + $halo}]
      set pocket [list $area_x1 $bottom $area_x2 [expr {$bottom + $depth}]]
    }
    south {
      set top [expr {[tcl::mathfunc::min {*}[lmap item $beside { lindex $item 0 }]] - $halo}]
      set pocket [list $area_x1 [expr {$top - $depth}] $area_x2 $top]
    }
    west - east {
      set low [expr {max([tcl::mathfunc::min {*}[dict get $along $face]] - $margin, $area_y1)}]
      set high [expr {min([tcl::mathfunc::max {*}[dict get $along $face]] + $margin, $area_y2)}]
      set pocket [expr {$face eq "west" ? [list $area_x1 $low [expr {$area_x2 - $halo}] $high] : [list [expr {$area_x1 + $halo}] $low $area_x2 $high]}]
    }
  }
  lassign $pocket x1 y1 x2 y2

  # Add rows on the core's row and site grids, alternating as the rows beside them
  set first [expr {int(ceil(($y1 - $core_bottom) / $row_height - 1e-6))}]
  set last [expr {int(floor(($y2 - $core_bottom) / $row_height + 1e-6)) - 1}]
  set start [expr {[$core xMin] + int(ceil(([dbu $x1] - [$core xMin]) / double($pitch))) * $pitch}]
  set sites [expr {([dbu $x2] - $start) / $pitch}]
  for {set index $first} {$index <= $last} {incr index} {
    odb::dbRow_create $block ROW_${index}_pocket_$pockets $site $start [expr {[$core yMin] + $index * [$site getHeight]}] \
      [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL $sites $pitch
  }

  # Take the pocket out of the hard blockage and put it under a soft one
  # The legalizer finds no row under a hard blockage, and failed the fixed cells that stand in one.
  set pocket_x1 $start
  set pocket_y1 [expr {[$core yMin] + $first * [$site getHeight]}]
  set pocket_x2 [expr {$start + $sites * $pitch}]
  set pocket_y2 [expr {[$core yMin] + ($last + 1) * [$site getHeight]}]
  lassign [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] hard_x1 hard_y1 hard_x2 hard_y2
  odb::dbBlockage_destroy $blockage
  foreach piece [list [list $hard_x1 $hard_y1 $hard_x2 $pocket_y1] [list $hard_x1 $pocket_y2 $hard_x2 $hard_y2] \
                      [list $hard_x1 $pocket_y1 $pocket_x1 $pocket_y2] [list $pocket_x2 $pocket_y1 $hard_x2 $pocket_y2]] {
    lassign $piece left bottom right top
    if {$right > $left && $top > $bottom} { odb::dbBlockage_create $block $left $bottom $right $top }
  }
  [odb::dbBlockage_create $block $pocket_x1 $pocket_y1 $pocket_x2 $pocket_y2] setSoft
  puts [format "Floorplan: pocket %d on the %s faces, %.2f to %.2f by %.2f to %.2f um, %d rows" $pockets $face \
    $x1 $x2 $y1 $y2 [expr {$last - $first + 1}]]
  incr pockets
}

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1


# Supply connections
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

save_stage 3_floorplan
