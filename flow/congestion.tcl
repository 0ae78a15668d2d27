# ============================================================================
# congestion.tcl
# Routing congestion picture of the partition
# ============================================================================

set level $::env(FLOW_LEVEL)
read_db build/$level/5_groute.odb
source flow/$level/layers.tcl

# The heat map reads the router's grid, which the database does not keep,
# so the route runs again here, without the stage's pin access
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion

set die [[ord::get_db_block] getDieArea]
set area [list [expr {[$die xMin] / 1e3}] [expr {[$die yMin] / 1e3}] \
  [expr {[$die xMax] / 1e3}] [expr {[$die yMax] / 1e3}]]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_image -area $area -resolution [expr {[$die dx] / 1.5e6}] \
  build/$level/reports/5_groute_congestion.png
exit
