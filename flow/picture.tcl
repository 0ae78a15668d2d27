# ============================================================================
# picture.tcl
# Layout picture of a level's stage
# ============================================================================

set level $::env(FLOW_LEVEL)
set stage 3_place_final
if {[info exists ::env(FLOW_STAGE)]} {
  set stage $::env(FLOW_STAGE)
}
read_db build/$level/$stage.odb

# Three thousand pixels across the die; at a thousand the viewer leaves out
# the top's cells
set die [[ord::get_db_block] getDieArea]
set area [list [expr {[$die xMin] / 1e3}] [expr {[$die yMin] / 1e3}] \
  [expr {[$die xMax] / 1e3}] [expr {[$die yMax] / 1e3}]]
set resolution [expr {[$die dx] / 3e6}]

gui::set_display_controls "Nets/*" visible false
save_image -area $area -resolution $resolution build/$level/reports/$stage.png

# A small copy for the run records
save_image -area $area -resolution [expr {[$die dx] / 0.8e6}] build/$level/reports/${stage}_small.png
exit
