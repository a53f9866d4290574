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
  set source extracted
} elseif {[string match 8_* $stage] || [string match final* $stage]} {
  extract_corner $corner $spef
  set source extracted
} else {
  estimate_parasitics -placement
  set source estimated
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

# Open the clock table, one row a figure, with a header naming its columns
# Each corner's session appends its rows, so only the first writes the header. scripts/clock_goals.py
# reads the columns by these names.
set path $results/clock_tree_$stage.txt
set fresh [expr {![file exists $path] || [file size $path] == 0}]
set table [open $path a]
if {$fresh} { puts $table [join {stage corner parasitics figure object value} \t] }
proc table_row {figure object value} {
  puts $::table [join [list $::stage $::corner $::source $figure $object $value] \t]
}

# Clock pins of registers, clock gates and SRAMs
set limit $::env(CLOCK_SLEW_LIMIT)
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
  table_row registers $clock [dict size $pins]
  table_row latency_mean_ns $clock [format %.3f [expr {$mean * 1e9}]]
  table_row latency_min_ns $clock [format %.3f [expr {$low * 1e9}]]
  table_row latency_max_ns $clock [format %.3f [expr {$high * 1e9}]]
  table_row skew_ns $clock [format %.3f [expr {($high - $low) * 1e9}]]
  table_row depth_cells $clock $levels
}

# SRAM clock arrival against the register mean
lassign [::clock_arrival::measure clk_dfs] name pins means
set mean [dict get $means $corner]
foreach cell [get_cells -filter "ref_name =~ sky130_sram_*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ni {clk0 clk1}} continue
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    table_row sram_offset_ns [get_full_name $pin] [format %+.3f [expr {([dict get $arrivals clk_dfs $corner] - $mean) * 1e9}]]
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
table_row clkbuf_cells - $buffers
table_row clkbuf_area_um2 - [format %.0f [expr {$buffer_area / double($micron * $micron)}]]
table_row dlygate_cells - $delay_cells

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
table_row network_buffers - $network_buffers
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
table_row sink_pins - $count
table_row slew_limit_ns - [format %.3f $limit]
table_row sink_pins_over - [llength $over]
table_row sink_slew_worst_ns $worst_pin [format %.3f $worst]
table_row buffer_input_slew_worst_ns $buffer_pin [format %.3f $buffer_worst]
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  lassign $item slew pin net
  table_row sink_slew_over_ns "$pin on $net" [format %.3f $slew]
}
close $table
puts [exec tail -n 40 $results/clock_tree_$stage.txt]
# Judge only on routed parasitics, since the placement estimate leaves out coupling
if {[llength $over] && $::env(CLOCK_CHECK_JUDGE)} { fail "[llength $over] clock pins over $limit ns at the $corner corner" }
