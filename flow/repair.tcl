# ============================================================================
# repair.tcl
# Electrical and setup repair, detailed placement, reports
# ============================================================================

set ::part_views build/bsr_part/views_place
source flow/common.tcl
source flow/checks.tcl
source flow/reports.tcl

load_stage $build_dir/3_place.odb
set block [ord::get_db_block]
set reports $build_dir/reports

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port meets a buffer first. The resizer skips the clock and inputs
# under case analysis, which get theirs one by one.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer_${port_buffers}_
  } else {
    set driver [$net getFirstOutput]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer_${port_buffers}_
  }
  incr port_buffers
}
puts "Ports buffered one by one: $port_buffers"

# ----------------------------------------------------------------------------
# Electrical rules
# ----------------------------------------------------------------------------

repair_design
if {$level eq "bsr_top"} {
  repair_top_electrical
}
detailed_placement
estimate_parasitics -placement

report_worst_slack -max > $reports/3_place_repair_design_wns.txt

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------

# SLVT stays allowed here, and its share is reported against the 25% cap
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set timing_report $reports/3_place_final_timing.txt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew input_pin} \
  -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 100 -format end >> $timing_report

# Launch flop's clock-to-output not counted in the depth
set summary [open $reports/3_place_final_paths.txt w]
puts $summary [report_path_summary 30]
close $summary

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {![$master isBlock]} {
    incr cells
  }
}
set utilization [format "Utilization %.1f %% (cells, taps and macros over %.1f um2 of core)" \
  [expr {100 * $cell_area / $core_area}] $core_area]
set cell_count "Placed cells $cells, taps included"
puts $utilization
puts $cell_count
set area_report [open $reports/3_place_final_area.txt w]
puts $area_report $utilization
puts $area_report $cell_count
close $area_report

set vt_share [report_vt_share]
puts $vt_share
set vt_report [open $reports/3_place_final_vt.txt w]
puts $vt_report $vt_share
close $vt_report

finish_stage $build_dir/3_place_final.odb
