# Repair on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] buffer_trees.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set mode $::env(REPAIR_MODE)
set stage $::env(REPAIR_FROM)
read_db $results/$stage.odb
read_timing
set_parasitics
# The scan flops may be sized from here on: with them kept at size 1, the setup repair on trial-20's
# global route stopped at -0.387 ns behind a sdfxtp_1 driving four buffers in series, and with them open
# to sizing it ended at -0.245 ns (-0.368 ns without).
set_repair_dont_use clock_buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Read the extracted parasitics of every corner, before and after the constraints
# The port budgets count from the mean clock arrival as the constraints find it, and the loads that they
# set are timed right only once the parasitics are read again. Read once, scan_in[5] read 56 ps worse.
proc read_parasitics {} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(SCRATCH_DIR)/${::stage}_$corner.spef
  }
}
read_parasitics
set ::env(CLK_DFS_PERIOD) $::env(CLK_DFS_TARGET)
set ::clock_tree_built 1
read_constraints [dict get [list clock $::env(FUNC_SDC) func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set_propagated_clock [all_clocks]
read_parasitics

proc worst_slack_at {side corner} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return none }
  format %.3f [get_property [lindex $ends 0] slack]
}

proc report_state {label} {
  foreach corner {slow typical fast} {
    puts "Routed repair, $label: $::mode $corner setup WNS [worst_slack_at max $corner] ns, hold WNS [worst_slack_at min $corner] ns"
  }
  report_tns
  report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators
}
report_state before

# Record every cell, and open incremental global routing on the database's own guides
# A fresh global route of every net here made the router stop on DRT-1231 at pins of nets that no
# repair had touched.
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}
set before [snapshot]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
foreach item $::env(GRT_ADJUSTMENTS) {
  lassign [split $item :] layer value
  set_global_routing_layer_adjustment $layer $value
}
global_route -start_incremental
set block [ord::get_db_block]

if {$mode eq "clock"} {
  # Find the clock leaves whose register pins miss the slew limit with margin at the typical corner
  set limit [expr {$::env(CLOCK_SLEW_LIMIT) - $::env(CLOCK_SLEW_MARGIN)}]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    if {[pin_slew $pin typical] > $limit} { dict set leaves [[$iterm getNet] getName] [$iterm getNet] }
  }
  puts "Routed repair: [dict size $leaves] clock leaves with register pins over [format %.3f $limit] ns at the typical corner"

  # Split each such leaf by a copy of its buffer, fed from the same net, for each further group of sinks
  # The copies keep the number of buffers from the root, so the split sinks keep their insertion delay.
  set span [expr {round($::env(CLOCK_LEAF_SPAN) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set copies 0
  dict for {name net} $leaves {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    # Allow one sink fewer than the leaf per group, which halves a leaf that already lies within the span
    set groups [split_pins [located $sinks] [expr {[llength $sinks] - 1}] $span]
    puts "Routed repair: $name from [$buffer getName] ([[$buffer getMaster] getName]), [llength $sinks] sinks in [llength $groups] groups"
    if {[llength $groups] < 2} continue
    $buffer setLocation {*}[centre [lindex $groups 0]]
    foreach group [lrange $groups 1 end] {
      incr copies
      set copy [insert_cell [[$buffer getMaster] getName] clock_split_$copies X [lmap item $group { lindex $item 0 }] A $input "" CLOCK]
      $copy setLocation {*}[centre $group]
      $copy setPlacementStatus PLACED
    }
  }
  global_connect
  puts "Routed repair: $copies clock buffers added"

  # Drive each clock gate whose clock pin misses the limit from a buffer beside it
  set gate_buffers [buffer_slow_gates $limit clock_gate_buffer]
  global_connect
  puts "Routed repair: $gate_buffers clock gates driven from a buffer beside them"

  # Resize the drivers of pins over the slew or capacitance limit at the slow corner
  # repair_design stops here on RSZ-0074, so each driver takes the next drive strength that is at least
  # four times its own, or the largest there is.
  sta::with_output_to_variable violators { report_check_types -scenes slow -max_slew -max_capacitance -violators }
  set drivers [dict create]
  foreach {match name} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "Routed repair: pin $name of the slew report not found" }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach pin [[$iterm getNet] getITerms] {
      if {![$pin isOutputSignal]} continue
      set inst_name [[$pin getInst] getName]
      if {![dict exists $drivers $inst_name] || $pin ni [dict get $drivers $inst_name]} { dict lappend drivers $inst_name $pin }
    }
  }
  set ::slew_buffers 0
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach {name outputs} $drivers {
    set inst [[lindex $outputs 0] getInst]
    set master [[$inst getMaster] getName]
    set sizes {}
    if {![[$inst getMaster] isBlock]} {
      if {![regexp {^(.*)_([0-9]+)$} $master match family size]} continue
      set sizes [lsort -unique -integer [lmap cell [get_lib_cells -quiet */${family}_*] {
        if {![regexp {_([0-9]+)$} [get_name $cell] match other] || $other <= $size} continue
        set other
      }]]
    }
    if {![llength $sizes]} {
      # Buffer each net that missed at its driver pin, where no larger cell exists or the driver is a macro
      # The buffer goes on the net that missed, since a macro drives many. Release-9 buffered the macro's
      # first output instead, an unloaded dout0[0], whose buffer landed 343 um away at 98 fF.
      foreach output $outputs {
        lassign [$output getAvgXY] found x y
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [[$output getNet] getName] \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name slew_buffer_[incr ::slew_buffers]
        puts "Routed repair: net [[$output getNet] getName] of $name/[[$output getMTerm] getName] ($master) buffered"
      }
      continue
    }
    set choice [lindex $sizes end]
    foreach other $sizes {
      if {$other >= 4 * $size} {
        set choice $other
        break
      }
    }
    $inst swapMaster [[ord::get_db] findMaster ${family}_$choice]
    puts "Routed repair: $name resized from $master to ${family}_$choice"
  }
  global_connect
} else {
  # Repair hold at every corner
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
}

# Legalize with every unchanged cell locked, and a site kept free on each side of the changed ones
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
  }
  lappend changed $inst
}
if {[llength $changed]} {
  set_placement_padding -instances [lmap inst $changed { sta::find_instance [$inst getName] }] -left 1 -right 1
}
legalize
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "Routed repair: [llength $changed] cells added, resized or moved"

# Take the wires off every net whose pins changed or moved
set after [snapshot]
set nets [dict create]
dict for {name state} $after {
  lassign $state master location orient pins
  set old_pins {}
  set moved 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_location old_orient old_pins
    set moved [expr {$master ne $old_master || $location ne $old_location || $orient ne $old_orient}]
  }
  if {$moved || $pins ne $old_pins} {
    foreach {pin net} [concat $pins $old_pins] { dict set nets $net 1 }
  }
}
set cleared 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
global_route -end_incremental
puts "Routed repair: wires of $cleared nets cleared"

report_state after

# Save the pass for its detailed route
# The route runs in a session of its own (flow/repair_droute.tcl), so that a router stopped by DRT-1231
# can start again from this database.
set unrouted $::env(SCRATCH_DIR)/$::env(REPAIR_TO)_unrouted.odb
write_db $unrouted
puts "Routed repair: wrote $unrouted"
