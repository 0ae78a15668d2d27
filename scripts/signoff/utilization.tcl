# ============================================================================
# utilization.tcl
# Partition utilization on the final database
# ============================================================================
# openroad -no_init -exit scripts/signoff/utilization.tcl, with CHECK_ODB set.

source scripts/signoff/common.tcl
start_database_check {}

guarded utilization {
  # The flow sizes the core for 53% with 15% of logic growth from repair
  # and the tree. Growth of 8 to 24% moves the figure by about two points.
  set utilization_target 53.0
  set utilization_low    51.0
  set utilization_high   55.0

  # Fillers and decaps come after routing and stay out of the figure
  set cell_area  0.0
  set tap_area   0.0
  set macro_area 0.0
  set fill_area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    switch -glob -- [$master getType] {
      BLOCK        { set macro_area [expr {$macro_area + $area}] }
      CORE_SPACER  { set fill_area [expr {$fill_area + $area}] }
      CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
      CORE*        { set cell_area [expr {$cell_area + $area}] }
      default      { error "[$inst getName] is of class [$master getType]" }
    }
  }

  lassign $core cx0 cy0 cx1 cy1
  set core_area [expr {[microns [expr {$cx1 - $cx0}]] * [microns [expr {$cy1 - $cy0}]]}]
  if {$core_area <= 0} {
    error "empty core area"
  }
  info_line core_area       [format "%.1f um2" $core_area]
  info_line cell_area       [format "%.1f um2" $cell_area]
  info_line tap_area        [format "%.1f um2" $tap_area]
  info_line macro_area      [format "%.1f um2" $macro_area]
  info_line fill_decap_area [format "%.1f um2, left out" $fill_area]

  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  result utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.2f%% (target %.0f%%, %.0f%% to %.0f%%)" $utilization $utilization_target \
      $utilization_low $utilization_high]
}
