# ============================================================================
# route.tcl
# Detailed routing, antenna repair and filler cells
# ============================================================================

source flow/common.tcl
source flow/checks.tcl

read_db $build_dir/5_groute.odb
source flow/$level/layers.tcl
read_timing slow
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]
set reports $build_dir/reports

if {![grt::have_routes]} {
  error "the database holds no global route"
}

# ============================================================================
# Detailed route
# ============================================================================

set route_arguments [list \
  -output_drc $reports/5_route_drc.rpt \
  -output_maze $scratch_dir/5_route_maze.log \
  -verbose 1]

detailed_route {*}$route_arguments

# Antenna repair, then routing of the diodes' nets
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr rounds
}
check_antennas -report_file $reports/5_route_antennas.txt

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Every flavour's fillers, widest first; the decaps stay out
set fillers {}
foreach vt {R L SL} {
  foreach name {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t} {
    lappend fillers ${name}_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ============================================================================
# Checks
# ============================================================================

set drc_count 0
if {[file exists $reports/5_route_drc.rpt]} {
  set stream [open $reports/5_route_drc.rpt]
  while {[gets $stream line] >= 0} {
    if {[string match violation* [string trim $line]]} {
      incr drc_count
    }
  }
  close $stream
} else {
  error "the router wrote no violation report"
}
set summary [open $reports/5_route_drc.txt w]
puts $summary "Routing violations: $drc_count"
puts $summary "Antenna repair rounds: $rounds"
close $summary
puts "Routing violations: $drc_count"

if {![design_is_routed]} {
  write_db $build_dir/5_route_failed.odb
  error "nets are left unrouted"
}
if {$drc_count > 0} {
  write_db $build_dir/5_route_failed.odb
  error "detailed route leaves $drc_count violations"
}

finish_stage $build_dir/5_route.odb
