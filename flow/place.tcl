# ============================================================================
# place.tcl
# Global placement and scan stitching
# ============================================================================

source flow/common.tcl
source flow/checks.tcl

load_stage $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Target density: the cells' share of the free rows plus ten points, so that
# repair and the clock tree find room near their nets without crowding
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [$box dx] * [$box dy] / 1e6}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set density [expr {min(0.90, $cell_area / $free_area + 0.10)}]
puts [format "Free rows %.1f um2, cells %.1f um2, target density %.2f" $free_area $cell_area $density]

# The scan enable tree is built by location after placement
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl

check_constraints

finish_stage $build_dir/3_place.odb
