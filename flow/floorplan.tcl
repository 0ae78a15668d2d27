# ============================================================================
# floorplan.tcl
# Core size, rows, macros, pins and scan flops
# ============================================================================

set ::part_views build/bsr_part/views_place
source flow/common.tcl
source flow/checks.tcl

read_physical
read_timing slow
read_verilog $build_dir/1_synth.v
link_design $level
read_sdc $sdc_file

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Core area from the synthesized netlist
# ----------------------------------------------------------------------------

# Every flop but the reset synchronizers becomes an SDFH, 0.0729 um2 larger.
# Buffers, repair and the clock tree are allowed 15% of the logic area and
# the taps 1%, the middle of the 8 to 24% seen from scan netlist to routing
# on ASAP7 designs that met timing.
set target_utilization 0.53
set repair_growth      0.15
set tap_growth         0.01
set scan_growth        0.0729

set logic_area  0.0
set macro_area  0.0
set scan_flops  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  if {[is_scan_candidate $inst]} {
    incr scan_flops
  }
}

set cell_area [expr {$logic_area * (1.0 + $repair_growth + $tap_growth) \
                     + $scan_flops * $scan_growth}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]

puts [format "Logic area    %10.1f um2" $logic_area]
puts [format "Scan flops    %10d" $scan_flops]
puts [format "Cell area     %10.1f um2 with growth" $cell_area]
puts [format "Macro area    %10.1f um2" $macro_area]
puts [format "Core area     %10.1f um2 at %.0f%%" $core_area [expr {100 * $target_utilization}]]

# ----------------------------------------------------------------------------
# Level arrangement: die, rows, macros and pins
# ----------------------------------------------------------------------------

set site_width 0.054
set row_height 0.270

proc snap {value pitch} {
  return [expr {round(ceil($value / $pitch - 1e-6)) * $pitch}]
}

source flow/$level/layout.tcl

check_macro_placement

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

finish_stage $scratch_dir/2_1_floorplan.odb
