# Clock arrival at the port registers

# Registers that launch to an output or capture from an input
proc port_registers {} {
  set sequential [dict create]
  foreach cell [all_registers -cells] { dict set sequential [get_full_name $cell] 1 }
  set found [dict create]
  # Read each search before the next, which frees its paths
  set pins [lmap path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] { get_property $path endpoint }]
  lappend pins {*}[lmap path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] { get_property $path startpoint }]
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $sequential $name]} { dict set found $name 1 }
  }
  return $found
}

# Print the spread of the port registers' arrivals around each clock's mean, in ns
proc report_port_skew {} {
  set registers [port_registers]
  foreach clock {clk_dfs clk_reg} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
      set low 1e9
      set high -1e9
      set count 0
      dict for {pin corners} $pins {
        if {![dict exists $registers [get_full_name [$pin instance]]]} continue
        set time [expr {[dict get $corners $corner] - $mean}]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
        incr count
      }
      if {!$count} continue
      puts [format "Port registers: %s %s, %d registers, mean latency %.3f ns, spread %+.3f to %+.3f ns" \
        $clock $corner $count [expr {$mean * 1e9}] [expr {$low * 1e9}] [expr {$high * 1e9}]]
    }
  }
}

# Arrival at every macro clock pin, against the clock's register mean
proc report_macro_clocks {} {
  foreach clock {clk_dfs} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach cell [get_cells -filter "ref_name =~ sky130_sram_*" *] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] ni {clk0 clk1}} continue
        set vertex [lindex [$pin vertices] 0]
        set arrivals [::clock_arrival::at_vertex $vertex rise]
        if {![dict exists $arrivals $clock]} continue
        dict for {corner time} [dict get $arrivals $clock] {
          puts [format "Macro clock: %s %s, %+.3f ns from the register mean" [get_full_name $pin] $corner \
            [expr {($time - [dict get $means $corner]) * 1e9}]]
        }
      }
    }
  }
}

# Report arrivals without stopping the stage on a failure of the report itself
proc report_clock_arrivals {} {
  foreach report {report_port_skew report_macro_clocks} {
    if {[catch $report error]} { puts "Warning: $report failed: $error" }
  }
}
