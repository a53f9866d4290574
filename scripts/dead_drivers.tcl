# Scan stitch dead-driver check

proc fail {message} {
  puts "dead_drivers: FAIL: $message"
  exit 1
}

read_db $::env(DD_ODB)
source $::env(DD_SCAN_TCL)
set block [ord::get_db_block]

# Hand the tie-off nets over last, which crashed the procedure that kept its first pass in the order
# given. The present procedure sorts the names itself, so the order only matters to older versions.
rename remove_dead_drivers remove_dead_drivers_under_test
proc remove_dead_drivers {block nets} {
  set ties {}
  set others {}
  foreach item $nets {
    set net [expr {[string match {_*_p_odb__dbNet} $item] ? $item : [$block findNet $item]}]
    set tie 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} { set tie 1 }
    }
    if {$tie} { lappend ties $item } else { lappend others $item }
  }
  puts "dead_drivers: first pass visits [llength $others] buffer nets, then [llength $ties] tie-off nets"
  set ::removed [remove_dead_drivers_under_test $block [concat $others $ties]]
  return $::removed
}

set ties_before [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {__conb_}]]
stitch_scan_chains $::env(DD_CHAINS) $::env(DD_JSON)
set ties_after [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {__conb_}]]
puts "dead_drivers: $::removed cells removed, tie-off cells $ties_before before and $ties_after after"

# Check that every scan output has its buffer and no net lost its driver
for {set index 0} {$index < $::env(DD_CHAINS)} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {[$net getName] ne "scan_out_chain$index"} { fail "scan_out\[$index\] is on [$net getName]" }
}
set undriven 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driven [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driven 1 } }
  if {!$driven && [llength [$net getITerms]]} { incr undriven }
}
if {$undriven} { fail "$undriven nets have loads and no driver" }
if {$::removed < 1 || $ties_after >= $ties_before} { fail "no tie-off cell was removed" }

# Create nets, which share a table entry when a destroyed net was destroyed again
set ids {}
for {set index 0} {$index < 64} {incr index} {
  set net [odb::dbNet_create $block "dead_drivers_probe$index"]
  if {$net eq "NULL"} { fail "net $index could not be created" }
  lappend ids [$net getId]
}
if {[llength [lsort -unique $ids]] != [llength $ids]} { fail "new nets share table entries: [lsort -integer $ids]" }
puts "dead_drivers: PASS"
