# ============================================================================
# spare_list.tcl
# Spare cell list of a final database
# ============================================================================

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

source flow/clock_root.tcl

# A spare is free while its inputs hang on its island's tie net and its
# outputs drive nothing else
proc spare_state {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set tied [expr {$net ne "NULL" && [string match spare_*_low [$net getName]]}]
    if {[$iterm isOutputSignal] && $net ne "NULL" && !$tied} {
      return used
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && !$tied} {
      return used
    }
  }
  return free
}

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [list [$inst getName] $inst]
  }
}
if {[llength $spares] == 0} {
  error "no spare cells in $::env(SPARE_ODB)"
}

set stream [open $::env(SPARE_OUT) w]
puts $stream "instance,cell,kind,x_um,y_um,orientation,state,clock_net,clock"
set by_kind [dict create]
set by_clock [dict create]
set kept 0
set used 0
foreach entry [lsort -index 0 $spares] {
  lassign $entry name inst
  regexp {^spare_[^_]+_(.+)_\d+$} $name -> kind
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set state [spare_state $inst]
  set clock_net ""
  set clock ""
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set clock_net [[$clock_pin getNet] getName]
    set clock [clock_root [$clock_pin getNet]]
  }
  puts $stream [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s,%s" $name $master $kind \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $state $clock_net $clock]
  dict lappend by_kind $kind $master
  if {$clock ne ""} {
    dict incr by_clock $clock
  }
  incr kept [$inst isDoNotTouch]
  incr used [expr {$state eq "used"}]
}
close $stream

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set tie_nets 0
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]] && [$net isDoNotTouch]} {
    incr tie_nets
  }
}
set summary [format "Spare cells of %s: %d, %d of them used\n" [$block getName] [llength $spares] $used]
append summary [format "dont_touch: %d cells and %d tie nets; the flops are held by their tie nets\n" $kept $tie_nets]
append summary "Flops by clock:[join [lmap {clock count} $by_clock {string cat " " $clock " " $count}] ,]\n"
append summary [format "\n%-14s %6s  %s" kind cells masters]
foreach kind [lsort [dict keys $by_kind]] {
  set masters [dict get $by_kind $kind]
  set counts {}
  foreach master [lsort -unique $masters] {
    lappend counts "$master [llength [lsearch -all -exact $masters $master]]"
  }
  append summary [format "\n%-14s %6d  %s" $kind [llength $masters] [join $counts ", "]]
}
puts $summary
if {[info exists ::env(SPARE_SUMMARY)]} {
  set stream [open $::env(SPARE_SUMMARY) w]
  puts $stream $summary
  close $stream
}

puts "FLOW STAGE DONE [file tail $::env(SPARE_OUT)]"
