# Clock tree table and clock-pin slew check

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CLOCK_CHECK_CORNER)
set stage $::env(CLOCK_CHECK_STAGE)
read_db $results/$stage.odb

# Read one corner, as sign-off does
define_corners $corner
set library [dict get [list slow $::env(SLOW_CORNER) typical $::env(TYPICAL_CORNER) fast $::env(FAST_CORNER)] $corner]
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$library.lib
foreach macro $::env(SRAM_MACROS) { read_liberty $views/$macro.lib }
set ::env(CLK_DFS_PERIOD) $::env(CLK_DFS_TARGET)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics
set spef $::env(SCRATCH_DIR)/${stage}_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
  set source "extracted"
} elseif {[string match 8_* $stage] || [string match final* $stage]} {
  extract_corner $corner $spef
  set source "extracted"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

# Depth in cells from the clock port, by net
set block [ord::get_db_block]
proc clock_depth {net} {
  if {[info exists ::depth([$net getName])]} { return $::depth([$net getName]) }
  set depth 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set input ""
    foreach pin {A CLK} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL" && [$found getNet] ne "NULL"} { set input [$found getNet]; break }
    }
    if {$input ne ""} { set depth [expr {[clock_depth $input] + 1}] }
  }
  set ::depth([$net getName]) $depth
  return $depth
}

# Slew at a pin at this corner, the larger of rise and fall
# The report's body runs at global level, so the pin is passed in a global.
proc pin_slew {pin} {
  set ::slew_pin $pin
  sta::with_output_to_variable ::slew_text { report_slews -digits 3 $::slew_pin }
  set worst 0.0
  foreach {match value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $::slew_text] {
    if {$value > $worst} { set worst $value }
  }
  return $worst
}

# Clock pins of registers, clock gates and SRAMs
set limit $::env(CLOCK_SLEW_LIMIT)
set table [open $results/clock_tree_$stage.txt a]
puts $table "$stage, $corner corner, $source parasitics"
foreach clock {clk_dfs clk_reg} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means $corner]
  set low 1e9
  set high -1e9
  set levels 0
  dict for {pin corners} $pins {
    set time [dict get $corners $corner]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
    set levels [expr {max($levels, [clock_depth [[sta::sta_to_db_pin $pin] getNet]])}]
  }
  puts $table [format "  %s: %d registers, latency mean %.3f ns, %.3f to %.3f ns, skew %.3f ns, up to %d cells deep" \
    $clock [dict size $pins] [expr {$mean * 1e9}] [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}] $levels]
}

# SRAM clock arrival against the register mean
lassign [::clock_arrival::measure clk_dfs] name pins means
set mean [dict get $means $corner]
foreach cell [get_cells -filter "ref_name =~ sky130_sram_*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ni {clk0 clk1}} continue
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    puts $table [format "  %s: %+.3f ns from the clk_dfs mean" [get_full_name $pin] \
      [expr {([dict get $arrivals clk_dfs $corner] - $mean) * 1e9}]]
  }
}

# Count the clock buffers, the hold delay cells and the buffers in the clock network
set buffers 0
set buffer_area 0
set delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *clkbuf* [$master getName]]} {
    incr buffers
    set buffer_area [expr {$buffer_area + [$master getWidth] * [$master getHeight]}]
  }
  if {[string match *dlygate* [$master getName]]} { incr delay_cells }
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
puts $table [format "  clock buffers: %d clkbuf cells, %.0f um2" $buffers [expr {$buffer_area / double($micron * $micron)}]]
puts $table "  hold delay cells: $delay_cells dlygate cells"

# Check the slew at every clock pin
set worst 0.0
set worst_pin none
set over {}
set count 0
set clock_pins {}
set network_buffers 0
set pending [lmap port {clk_dfs clk_reg} { [$block findBTerm $port] getNet }]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    # Antenna diodes load the net but have no clock pin
    if {[string match *diode* [[$inst getMaster] getName]]} continue
    lappend clock_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![regexp {clkbuf|clkdlybuf|__buf_|__inv_|clkinv|dlclkp} [[$inst getMaster] getName]]} continue
    if {[[$iterm getMTerm] getName] ni {A CLK}} continue
    if {![string match *dlclkp* [[$inst getMaster] getName]]} { incr network_buffers }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
puts $table "  clock network: $network_buffers buffers and inverters between the clock ports and the clock pins"
# Judge the sinks, and report the worst buffer input apart
set buffer_worst 0.0
set buffer_pin none
foreach pin $clock_pins {
  set slew [pin_slew $pin]
  if {[regexp {clkbuf|clkdlybuf|__buf_} [get_property [$pin instance] ref_name]]} {
    if {$slew > $buffer_worst} { set buffer_worst $slew; set buffer_pin [get_full_name $pin] }
    continue
  }
  incr count
  if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
  if {$slew > $limit} { lappend over [list $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]] }
}
puts $table [format "  clock-pin slew: worst %.3f ns at %s, %d of %d sink pins over %.3f ns" $worst $worst_pin [llength $over] $count $limit]
puts $table [format "  clock buffer inputs: worst %.3f ns at %s" $buffer_worst $buffer_pin]
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts $table [format "    %.3f ns %s on %s" {*}$item]
}
close $table
puts [exec tail -n 40 $results/clock_tree_$stage.txt]
# Judge only on routed parasitics, since the placement estimate leaves out coupling
if {[llength $over] && $::env(CLOCK_CHECK_JUDGE)} { fail "[llength $over] clock pins over $limit ns at the $corner corner" }
