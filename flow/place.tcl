# ============================================================================
# place.tcl
# Global placement and scan stitching
# ============================================================================

set ::part_views build/bsr_part/views_place
source flow/common.tcl
source flow/checks.tcl

load_stage $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell for every constant, so that one cell drove
# the write masks of two macros (129 pins). Each instance that a tie cell
# drives gets a tie cell of its own. The revision fields' tie cells (one a
# bit, instantiated in the RTL) stay single and are kept from every later
# repair, so that a metal change can swap each one.
set tie_cells 0
set revision_ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  if {[string match *.u_bit.g_*.u_tie [$inst getName]]} {
    lappend revision_ties $inst
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend loads [[$iterm getInst] getName] $iterm
    }
  }
  if {[dict size $loads] < 2} {
    continue
  }
  set first 1
  dict for {name pins} $loads {
    if {$first} {
      set first 0
      continue
    }
    set tie [odb::dbInst_create $block $master "tie_split_$tie_cells"]
    set tie_net [odb::dbNet_create $block "tie_split_net_$tie_cells"]
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $tie_net
    }
    incr tie_cells
  }
}
global_connect

# After the supply connections, which odb refuses on a kept instance
foreach inst $revision_ties {
  $inst setDoNotTouch 1
}
puts "Tie cells added: $tie_cells, revision tie cells kept: [llength $revision_ties]"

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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source flow/spares.tcl

check_constraints

finish_stage $build_dir/3_place.odb
