# ============================================================================
# eco_route.tcl
# Detailed route of the ECO round
# ============================================================================

source flow/common.tcl
read_db $::env(ECO_IN)
source flow/$level/layers.tcl
set reports $build_dir/reports

detailed_route \
  -output_drc $reports/5_eco_drc.rpt \
  -output_maze $scratch_dir/5_eco_maze.log \
  -verbose 1

if {![design_is_routed]} {
  error "nets are left unrouted"
}
set drc_count 0
set stream [open $reports/5_eco_drc.rpt]
while {[gets $stream line] >= 0} {
  if {[string match violation* [string trim $line]]} {
    incr drc_count
  }
}
close $stream
if {$drc_count > 0} {
  error "the route leaves $drc_count violations"
}

set fillers {}
foreach vt {R L SL} {
  foreach name {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t} {
    lappend fillers ${name}_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
puts "FLOW STAGE DONE eco route"
