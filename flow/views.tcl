# ============================================================================
# views.tcl
# Abstract and timing model of the placed partition
# ============================================================================

source flow/common.tcl

set corner $::env(FLOW_CORNER)
read_db $build_dir/3_place_final.odb
read_timing $corner

# The constraints leave clk undriven for the views, because the timing
# model would count a clock driver into every arc
set ::bsr_timing_views 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

file mkdir $build_dir/views
write_timing_model -library_name bsr_part_$corner $build_dir/views/bsr_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/bsr_part.lef
}

puts "FLOW STAGE DONE views $corner"
