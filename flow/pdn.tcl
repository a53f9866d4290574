# Power grid

source [file join [file dirname [info script]] common.tcl]

read_db $results/3_floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Grid: met1 rails, met4 straps, met5 straps across the whole block and over the SRAMs
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRAP4_WIDTH) -pitch $::env(STRAP4_PITCH) \
  -offset [expr {$::env(STRAP4_PITCH) / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $::env(STRAP5_WIDTH) -pitch $::env(STRAP5_PITCH) \
  -offset [expr {$::env(STRAP5_PITCH) / 2.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join each SRAM's met4 supply rings to the met5 straps that cross it
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MACROS) \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Feed points: the ends of the met5 straps on the west and east edges
set die [$block getDieArea]
set sources {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    puts "PDN: $name already has [llength [$bterm getBPins]] pins"
    odb::dbBTerm_destroy $bterm
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach {edge x1 x2} [list [$die xMin] [$die xMin] [expr {[$die xMin] + 2 * $dbu}] \
                                 [$die xMax] [expr {[$die xMax] - 2 * $dbu}] [$die xMax]] {
        if {[$box xMin] > $edge || [$box xMax] < $edge} continue
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] $x1 [$box yMin] $x2 [$box yMax]
        $pin setPlacementStatus FIRM
        lappend points [format {["met5", %.3f, %.3f]} [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {$y / double($dbu)}]]
      }
    }
  }
  if {![llength $points]} { fail "$name has no met5 strap at the west or east edge" }
  puts "PDN: $name fed at [llength $points] strap ends"
  lappend sources "  \"$name\": \[\n    [join $points ",\n    "]\n  \]"
}
set file [open $results/power_sources.json w]
puts $file "\{\n[join $sources ",\n"]\n\}"
close $file

# Every supply pin on the grid
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { puts "PDN: [$inst getName]/[[$iterm getMTerm] getName] unconnected"; incr floating }
  }
}
if {$floating} { fail "$floating supply pins unconnected" }
foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name} error]} { fail "$name: $error" }
}

save_stage 4_pdn
