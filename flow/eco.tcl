# ============================================================================
# eco.tcl
# Slew and load repair on the routed top
# ============================================================================

source flow/common.tcl
source flow/reports.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_stage_corners $build_dir/5_route.odb
set block [ord::get_db_block]
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database it runs on, so it
# runs in a session of its own
proc extract {odb_file} {
  global scratch_dir
  set spef_file $scratch_dir/5_eco.spef
  exec env EXTRACT_ODB=$odb_file EXTRACT_SPEF=$spef_file \
    openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
}

extract $build_dir/5_route.odb

# Slew and load are judged in every mode at sign-off, the test_mode tree
# too, so they are counted and repaired without the flow's case analysis
proc electrical_report {file_name} {
  unset_case_analysis [get_ports test_mode]
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_check_types -max_slew -max_capacitance -violators > $file_name
  set_case_analysis 0 [get_ports test_mode]
  return $counts
}

lassign [electrical_report $reports/5_eco_before.txt] slew_before load_before
set timing_before [report_corner_slack "routed"]
puts $timing_before
puts "Routed: $slew_before slew and $load_before load violations"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}

# Routed nets fail only where repair_design finds a long wire the global
# route did not show; the rest of the layout stays as it is.
if {$slew_before + $load_before > 0} {
  set pins_before [dict create]
  set masters [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]

  # Only new and resized cells move in legalization, two sites clear of
  # their neighbours, whose pins the router must still reach
  set locked {}
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    set_placement_padding -instances [get_cells $moved] -left 2 -right 2
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

  # The router keeps a net's old wires unless they are removed. Nets of the
  # cells around a new or resized cell lose theirs too: in a first trial on
  # T5 the router stopped 31 minutes in (DRT-1231) at a neighbour's pin
  # that the old wires left without an access point.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed [$inst getBBox]
    }
  }
  set reach 3000
  set touched [dict create]
  foreach box $changed {
    set area [odb::Rect]
    $area init [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$area xMin] || [$other xMin] > [$area xMax] \
          || [$other yMax] < [$area yMin] || [$other yMin] > [$area yMax]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] \
        || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  set rerouted 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "Changed cells: [llength $changed]"
  puts "Nets routed again: $rerouted"

  # The router can stop at a pin that the new cells leave without an access
  # point (DRT-1231), a second trial on T5 did so after 30 minutes. The
  # routed database then goes on unchanged, and the misses stay in the
  # report for sign-off to judge.
  set failure ""
  if {[catch {detailed_route \
      -output_drc $reports/5_eco_drc.rpt \
      -output_maze $scratch_dir/5_eco_maze.log \
      -verbose 1} message]} {
    set failure "the router stopped: $message"
  } elseif {![design_is_routed]} {
    set failure "nets are left unrouted"
  } else {
    set drc_count 0
    set stream [open $reports/5_eco_drc.rpt]
    while {[gets $stream line] >= 0} {
      if {[string match violation* [string trim $line]]} {
        incr drc_count
      }
    }
    close $stream
    if {$drc_count > 0} {
      set failure "the route leaves $drc_count violations"
    }
  }
  if {$failure eq ""} {
    set fillers {}
    foreach vt {R L SL} {
      foreach name {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t} {
        lappend fillers ${name}_$vt
      }
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
    write_db $scratch_dir/5_eco_routed.odb
    extract $scratch_dir/5_eco_routed.odb
  } else {
    write_db $build_dir/5_eco_failed.odb
  }
}

set summary [open $reports/5_eco.txt w]
puts $summary "Slew violations before:  $slew_before"
puts $summary "Load violations before:  $load_before"
puts $summary $timing_before
if {$slew_before + $load_before == 0} {
  puts $summary "No repair needed; the routed database goes on unchanged"
  file copy -force $build_dir/5_route.odb $build_dir/5_eco.odb
} elseif {$failure ne ""} {
  puts $summary "ECO round failed, $failure; the routed database goes on unchanged"
  puts "ECO round failed, $failure; the routed database goes on unchanged"
  file copy -force $build_dir/5_route.odb $build_dir/5_eco.odb
} else {
  lassign [electrical_report $reports/5_eco_after.txt] slew_after load_after
  set timing_after [report_corner_slack "after ECO"]
  puts $timing_after
  puts $summary "Slew violations after:   $slew_after"
  puts $summary "Load violations after:   $load_after"
  puts $summary $timing_after
  puts "After ECO: $slew_after slew and $load_after load violations"
  file copy -force $scratch_dir/5_eco_routed.odb $build_dir/5_eco.odb
}
close $summary
puts "FLOW STAGE DONE 5_eco.odb"
