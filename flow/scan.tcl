# Scan flop replacement

source [file join [file dirname [info script]] common.tcl]

read_physical
read_timing
read_verilog $results/1_synth.v
link_design $design
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set db [ord::get_db]

# Read the synchronizer flops, which stay plain
set synchronizers {}
set file [open $results/synchronizers.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} { dict set synchronizers [lindex [split $line /] end] 1 }
}
close $file
puts "Scan: [dict size $synchronizers] synchronizer flops stay off the chains"

# Record each register's clock for the stitching step
foreach clock {clk_dfs clk_reg} {
  foreach inst [all_registers -clock $clock -edge_triggered] {
    set domain([[sta::sta_to_db_inst $inst] getName]) $clock
  }
}

# Replace each flop by its scan twin with the same drive
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9])$} $master -> flop]} continue
  set name [$inst getName]
  if {[dict exists $synchronizers $name]} continue
  if {![info exists domain($name)]} { fail "flop $name has no clock" }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
  if {$scan_master eq "NULL"} { fail "$master has no scan twin" }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SCE] connect $scan_enable

  # Keep the clock for the stitching step
  odb::dbStringProperty_create $scan_inst scan_clock $domain($name)
  incr replaced
}
puts "Scan: $replaced flops replaced"

save_stage 2_scan
