# ============================================================================
# eco_swap.tcl
# The ECO's Vt swaps, applied to the routed database with its wires
# ============================================================================
# In the ECO session the timer's updates after repair_timing's swaps took
# the wires of the swapped cells' nets away (20 nets on T8). The swaps are
# therefore applied here, in a session of their own, to the routed
# database as it was. A master swap marks the cell's nets for the global
# router, which crashes unless an incremental global route is open; it is
# opened and never closed, since closing it routes those nets again
# without their wires.

source flow/common.tcl
read_db $::env(ECO_IN)
source flow/$level/layers.tcl
set block [ord::get_db_block]

proc wired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return [lsort $names]
}

set wired_before [wired_nets]
global_route -start_incremental

set stream [open $::env(ECO_SWAPS)]
set swaps 0
while {[gets $stream line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO swap: no cell $name"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO swap: no master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "ECO swap: $master_name has another outline than [$old getName]"
  }
  $inst swapMaster $master
  incr swaps
}
close $stream

set wired_after [wired_nets]
if {$wired_after ne $wired_before} {
  error "ECO swap: [expr {[llength $wired_before] - [llength $wired_after]}] nets lost their wires"
}
puts "ECO swap: $swaps cells swapped; [llength $wired_after] nets keep their wires"
write_db $::env(ECO_OUT)
puts "FLOW STAGE DONE eco swap"
