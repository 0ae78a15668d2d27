# ============================================================================
# rotate_macro.tcl
# Turns one transpose macro away from the channel
# ============================================================================

read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set turned [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
  puts "rotating [$inst getName] from [$inst getOrient] to $turned"
  set before [$inst getBBox]
  set x [$before xMin]
  set y [$before yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient $turned

  # Back to the same footprint, so that only the pin edge moves
  set after [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  $inst setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
  $inst setPlacementStatus FIRM
  break
}

write_db $::env(CHECK_BROKEN)
