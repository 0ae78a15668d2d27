# ============================================================================
# mirror.tcl
# Cell mirroring in a session of its own
# ============================================================================

read_db $::env(MIRROR_ODB)
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getOrient]
}

optimize_mirroring

set stream [open $::env(MIRROR_OUT) w]
foreach inst [$block getInsts] {
  if {[$inst getOrient] ne [dict get $before [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $stream [list [$inst getName] [$inst getOrient] $x $y]
  }
}
close $stream
