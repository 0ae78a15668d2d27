# ============================================================================
# groute.tcl
# Global routing, congestion, repair and timing
# ============================================================================

source flow/common.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/corners.tcl

# The tree is built, so clocks are propagated from the first read. The top
# ranks its port budgets' reference registers at SS, as sign-off does.
set ::clock_tree_built 1
if {$level eq "bsr_top"} {
  source flow/port_references.tcl
}
load_stage_corners $build_dir/4_cts.odb
set block [ord::get_db_block]
set reports $build_dir/reports

# ============================================================================
# Global route
# ============================================================================

# Layers from layers.tcl; the platform's capacity reduction on every layer
set_global_routing_layer_adjustment M2-M6 0.25

pin_access

# The route completes with overflow, so that the congestion can be read,
# and the stage stops after the reports
set congestion_report $reports/5_groute_congestion.rpt
global_route -allow_congestion -verbose \
  -congestion_report_file $congestion_report

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# Gcells over capacity, by layer, from the router's own report
set overflow [dict create]
set markers 0
if {[file exists $congestion_report]} {
  set stream [open $congestion_report]
  while {[gets $stream line] >= 0} {
    if {[regexp -nocase {layer\s*:?\s*(M\d)} $line -> layer]} {
      dict incr overflow $layer
      incr markers
    }
  }
  close $stream
}
set congestion_summary [open $reports/5_groute_overflow.txt w]
puts $congestion_summary "Congested gcells: $markers"
dict for {layer count} $overflow {
  puts $congestion_summary [format "%-4s %6d" $layer $count]
}
close $congestion_summary

# ============================================================================
# Repair with global-route parasitics
# ============================================================================

if {$markers > 0} {
  write_db $build_dir/5_groute_failed.odb
  error "global route leaves $markers congested gcells"
}

estimate_parasitics -global_routing
# The references are ranked again on the routed estimate
if {$level eq "bsr_top"} {
  read_sdc $sdc_file
  puts [report_fast_references]
}
set timing_before [report_corner_slack "global route"]
puts $timing_before

# Each repair moves cells, so their nets are routed again
proc route_changes {label} {
  global reports
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_groute_$label.rpt
  estimate_parasitics -global_routing
}

repair_design
if {$level eq "bsr_top"} {
  repair_top_electrical
}
route_changes repair_design

# Setup and hold margins cover the difference from extracted parasitics.
# From global route to extraction the partition lost 7.6 ps of hold at FF,
# and flat timing reads a block's hold 4 to 6 ps worse than alone. T7's
# setup, repaired to +5.0 ps, lost 18.0 ps to -13.0 ps at SS, so the top
# keeps 20. Its hold margins follow each capture class's worst loss from
# here to extraction in release 1.1's build (T14, runs/release12.rst,
# section 2): 7 ps where the capture register is ungated (7.0), 15 behind
# a clock gate (14.0), 12 on the pass-through branch (11.4), 11 at the SRAMs
# (6.7, kept from T9) and 9 at the partitions' pins (kept from T9). A
# blanket 18 ps spent 580 of T9's 1,337 cells here on scan hops within a
# leaf, which lost at most 2.5 ps (4.2 ps in T14).
if {$level eq "bsr_top"} {
  source flow/hold_margins.tcl
  repair_timing -setup -setup_margin 20 -repair_tns 100
  puts [set_class_hold_margins {gated 8 passthru 5 sram 4 partition 2}]
  repair_timing -hold -hold_margin 7 -setup_margin 10
  clear_class_hold_margins
} else {
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 20
}
route_changes repair_timing

# Diodes where the long nets break the antenna rule
repair_antennas -iterations 3
check_placement -verbose
estimate_parasitics -global_routing
write_guides $build_dir/5_groute.guide

set timing [report_corner_slack "after repair"]
puts $timing
set timing_report $reports/5_groute_timing.txt
set summary [open $timing_report w]
puts $summary $timing_before
puts $summary $timing
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 \
  -fields {fanout cap slew input_pin} -digits 1 >> $timing_report
report_checks -path_delay max -scenes slow -group_path_count 100 -format end >> $timing_report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_skew -setup -scenes slow -digits 1 >> $timing_report
set summary [open $reports/5_groute_area.txt w]
puts $summary [report_vt_share]
close $summary

finish_stage $build_dir/5_groute.odb
