# ============================================================================
# views.tcl
# Abstract and timing model of the partition
# ============================================================================

source flow/common.tcl

set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_VIEWS_STAGE)

# Placed views carry estimated wires and ideal clocks; final views the
# extracted wires and the built tree
if {$stage eq "place"} {
  set view_dir $build_dir/views_place
  read_db $build_dir/3_place_final.odb
} else {
  set view_dir $build_dir/views
  set ::clock_tree_built 1
  read_db $build_dir/6_final.odb
}
read_timing $corner

# The constraints leave clk undriven for the views, because the timing
# model would count a clock driver into every arc
set ::bsr_timing_views 1
read_sdc $sdc_file
if {$stage eq "place"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $build_dir/6_final.spef
}

file mkdir $view_dir
write_timing_model -library_name bsr_part_$corner $view_dir/bsr_part_$corner.lib
if {$corner eq "slow"} {
  # The top is floorplanned on the placed view and keeps it to the end, so
  # both views block the whole outline on every partition layer. Bloated
  # from the shapes alone, they left the die margin open, where the routed
  # partition has wires and the top's router ran its own.
  set die [[ord::get_db_block] getDieArea]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/bsr_part.lef
}

puts "FLOW STAGE DONE views $stage $corner"
