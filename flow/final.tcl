# ============================================================================
# final.tcl
# Final database, netlist, parasitics and timing
# ============================================================================

source flow/common.tcl
source flow/reports.tcl
source flow/corners.tcl

set ::clock_tree_built 1
# The routed database that the Makefile names (ROUTED_part, ROUTED_top):
# the top's has been through the ECO rounds, the Vt swaps that flat timing
# asks for and its edge pins drawn at length
read_db $::env(FLOW_ROUTED)
source flow/$level/layers.tcl
read_corners
set_flow_rc
set_flow_dont_use
set block [ord::get_db_block]
set reports $build_dir/reports

global_connect

# Database and DEF ahead of extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# ============================================================================
# Extraction
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# The SDC comes after the parasitics, so that the port budgets' reference
# registers are those of sign-off at SS (flow/port_references.tcl)
source flow/port_references.tcl
read_sdc $sdc_file
write_sdc -no_timestamp $build_dir/6_final.sdc
set references [report_fast_references]
puts $references

# ============================================================================
# Reports
# ============================================================================

set timing [report_corner_slack "final"]
append timing \n$references
puts $timing
set timing_report $reports/6_final_timing.txt
set summary [open $timing_report w]
puts $summary $timing
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 \
  -fields {fanout cap slew input_pin} -digits 1 >> $timing_report
report_checks -path_delay max -scenes slow -group_path_count 100 -format end >> $timing_report
report_checks -path_delay min -scenes fast -group_path_count 10 \
  -fields {fanout cap slew input_pin} -digits 1 >> $timing_report
report_checks -path_delay min -scenes fast -group_path_count 100 -format end >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_skew -setup -scenes slow -digits 1 >> $timing_report
report_clock_skew -hold -scenes fast -digits 1 >> $timing_report

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {![$master isBlock]} {
    incr cells
  }
}
set summary [open $reports/6_final_area.txt w]
puts $summary [format "Utilization %.1f %% (cells, taps and macros over %.1f um2 of core; fillers aside)" \
  [expr {100 * $cell_area / $core_area}] $core_area]
puts $summary "Placed cells $cells, taps included, fillers aside"
puts $summary [report_vt_share]
close $summary

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Mean latency from clk to the registers, midway between early and late, as
# the port budgets take it; the top's tree is balanced to it. The helper's
# own latencies are narrowed to the slow corner here
# (flow/port_references.tcl), so both corners are read past that
set times [dict create]
dict for {pin corners} [dict get [::clock_arrival::all_corner_latencies] clk] {
  dict for {corner time} $corners {
    dict lappend times $corner $time
  }
}
set summary [open $reports/6_final_clock.txt w]
foreach corner {slow fast} {
  set values [dict get $times $corner]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $summary [format "%-5s %8.1f %6d" $corner [expr {$mean * 1e12}] [llength $values]]
}
close $summary

# The database was written ahead of extraction
puts "FLOW STAGE DONE 6_final.odb"
