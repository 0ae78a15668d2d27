# ============================================================================
# rename_port_nets.tcl
# Gives a net that bears a port's name, but is not that port's net, a name
# of its own
# ============================================================================
# Usage: ECO_IN=in.odb ECO_OUT=out.odb openroad -exit rename_port_nets.tcl
#
# Scan stitching up to commit 9552ae1 took each pass-through scan_out port
# off the net that the partition drives, and left that net with the port's
# name. Written as Verilog, the port bit and the net are then one signal
# with two drivers. flow/scan_stitch.tcl now renames the net when it takes
# the port off; this script applies the same rule to a database stitched
# before that (run T5 of runs/route.rst). Only names change.

read_db $::env(ECO_IN)
set block [ord::get_db_block]

set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} {
    continue
  }
  set new_name "${name}_chain"
  regsub -all {[\[\]]} $new_name {_} new_name
  if {[$block findNet $new_name] ne "NULL"} {
    error "net $new_name exists already"
  }
  $net rename $new_name
  puts "renamed net $name to $new_name"
  incr renamed
}

# Every port's own net must now bear no other port's name
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    error "net [$bterm getName] is still not its port's net"
  }
}
puts "Nets renamed: $renamed"
write_db $::env(ECO_OUT)
