# ============================================================================
# eco.tcl
# Slew and load repair on the routed top
# ============================================================================

source flow/common.tcl
source flow/reports.tcl
source flow/corners.tcl

# A round reads the routed database and writes its result for the next
# stage. Where the first round took the general path (cells inserted or
# resized, nets routed again) and its own extraction still reads setup
# under the margin or hold under zero, a second round runs on that result in
# a session of its own (ECO_ROUND=2). In T11 the general path left setup at
# -1.2 ps, which a second round's Vt swap closed (+14.9 ps, one swap, no
# route; trial T11b). A second round that takes the general path again can
# leave setup under the margin with no slew, load or hold miss: T25's left
# -1.9 ps on one endpoint. A third round (ECO_ROUND=3) then tries Vt swaps
# alone, and hands its input on unchanged where they do not close setup.
# What the last round leaves goes to sign-off.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 1} {
  set eco_input $build_dir/5_route.odb
  set eco_suffix ""
} else {
  set eco_input $scratch_dir/5_eco_round[expr {$eco_round - 1}].odb
  set eco_suffix "_round$eco_round"
}
set ::clock_tree_built 1
read_db $eco_input
source flow/$level/layers.tcl
read_corners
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

extract $eco_input

# The SDC comes after the parasitics, so that the port budgets' reference
# registers are those of sign-off at SS (flow/port_references.tcl)
source flow/port_references.tcl
read_sdc $sdc_file
set_flow_rc
set_flow_dont_use
set references [report_fast_references]
puts $references

# Slew and load are judged in every mode at sign-off, the test_mode tree
# too, so they are counted and repaired without the flow's case analysis
proc electrical_report {file_name} {
  unset_case_analysis [get_ports test_mode]
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_check_types -max_slew -max_capacitance -violators > $file_name
  set_case_analysis 0 [get_ports test_mode]
  return $counts
}

lassign [electrical_report $reports/5_eco${eco_suffix}_before.txt] slew_before load_before
set timing_before [report_corner_slack "routed"]
puts $timing_before
puts "Routed: $slew_before slew and $load_before load violations"

# Slack moves by a few picoseconds from global route to extraction (T6:
# hold -1.3 ps at FF after a repair to +8.0 ps; T7: setup -13.0 ps at SS
# after +5.0 ps, hold -2.9 ps at FF after +12.0 ps)
# Setup is repaired to a margin of 8 ps, above release 1.1's sign-off
# target of +5.1 ps. The flow's extraction and sign-off read the same setup
# on T12 (-20.5 ps on scan_out[33]). The hold repair keeps the same margin:
# without it T12's 21 port hold buffers took setup from +12.0 to +4.2 ps in
# a trial session, and with it setup stayed at +12.0 ps.
set eco_setup_margin 8
set eco_hold_margin 3
set setup_before [lindex [corner_slack slow max] 0]
set hold_before [lindex [corner_slack fast min] 0]
set setup_repair [expr {$setup_before < $eco_setup_margin}]
set hold_repair [expr {$hold_before < 0}]

# Clock-pin slew and port-register skew (flow/eco_clock.tcl), in the first
# round; the later rounds read them and leave them to sign-off
source flow/eco_clock.tcl
set clock_slew_before [eco_clock_slew_count $eco_clock_slew_limit]
set port_registers [eco_port_registers]
set port_skew_before [eco_port_skew_miss $port_registers $eco_port_lead]
puts "Routed: $clock_slew_before clock pins over $eco_clock_slew_limit ps;\
  port registers [eco_format_offsets [eco_port_offsets $port_registers]]"
set clock_repair [expr {$eco_round == 1 && ($clock_slew_before > 0 || $port_skew_before)}]
set repairs [expr {$slew_before + $load_before + $setup_repair + $hold_repair + $clock_repair}]
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $reports/5_eco${eco_suffix}_before.txt
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $reports/5_eco${eco_suffix}_before.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $reports/5_eco${eco_suffix}_before.txt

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

# ----------------------------------------------------------------------------
# Setup by threshold voltage alone
# ----------------------------------------------------------------------------

# The kit's R, L and SL cells of one function and size have the same
# outline and pin shapes and differ only in their Vt layers, so a swap
# between them leaves every wire as it is and needs no route. Where setup is
# the only miss, the repair first swaps Vt alone; the routed layout then goes
# on with new masters only. In T8e repair_timing mended both missing
# endpoints with five Vt swaps, and the route that followed them stopped
# twice with DRT-1231 at pins it had not touched.
proc vt_family {master_name} {
  regsub {_(R|L|SL)$} $master_name {} family
  return $family
}

set vt_swaps 0
set vt_done 0
set incremental_open 0
if {$setup_repair && $slew_before == 0 && $load_before == 0 && !$hold_repair && !$clock_repair} {
  set vt_masters [dict create]
  foreach inst [$block getInsts] {
    dict set vt_masters [$inst getName] [[$inst getMaster] getName]
  }
  set vt_nets [$block getNets]
  set vt_net_count [llength $vt_nets]
  # A master swap marks the cell's nets for the global router, which
  # crashes (signal 11 in GlobalRouter::addDirtyNet) unless an incremental
  # global route is open
  global_route -start_incremental
  set incremental_open 1
  # The resizer's Vt swap takes any cell of the same function: on T8 it
  # turned three HB4xp67 hold cells, whose own SL twin the flow does not
  # use, into BUFx4 cells of other pins. Cells whose masters the flow does
  # not use (the tree stage's hold cells) are therefore left alone
  set vt_fixed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
      continue
    }
    if {[regexp {x1p|xp|^DFF[HL]Qx4} $master_name]} {
      set sta_inst [sta::find_instance [$inst getName]]
      if {$sta_inst eq "NULL" || $sta_inst eq ""} {
        error "ECO: instance [$inst getName] not found by the timer"
      }
      lappend vt_fixed $sta_inst
    }
  }
  puts "Vt repair: [llength $vt_fixed] cells of masters outside the flow's set left alone"
  set_dont_touch $vt_fixed
  repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering \
    -skip_buffer_removal -skip_last_gasp
  unset_dont_touch $vt_fixed
  set vt_only 1
  set vt_other {}
  if {[llength [$block getInsts]] != [dict size $vt_masters]} {
    lappend vt_other "[expr {[llength [$block getInsts]] - [dict size $vt_masters]}] cells more"
  }
  if {[llength [$block getNets]] != $vt_net_count} {
    lappend vt_other "[expr {[llength [$block getNets]] - $vt_net_count}] nets more"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $vt_masters $name]} {
      lappend vt_other "new cell $name ($master)"
      continue
    }
    set before [dict get $vt_masters $name]
    if {$master ne $before} {
      if {[vt_family $master] ne [vt_family $before]} {
        lappend vt_other "$name from $before to $master"
      } else {
        incr vt_swaps
        puts "Vt swap: $name from $before to $master"
      }
    }
  }
  if {[llength $vt_other] > 0} {
    set vt_only 0
    puts "Vt repair, other changes: [join $vt_other {; }]"
  }
  set setup_vt [lindex [corner_slack slow max] 0]
  set hold_vt [lindex [corner_slack fast min] 0]
  puts [format "Vt repair: %d swaps, setup %.1f ps at SS, hold %.1f ps at FF, %s" \
    $vt_swaps $setup_vt $hold_vt [expr {$vt_only ? "Vt changes only" : "other changes too"}]]
  if {!$vt_only} {
    error "ECO: the Vt repair changed more than Vt"
  }
  # Hold at FF is read against the slow corner's reference register, whose
  # fast arrival lay up to 4.7 ps from sign-off's FF choice in T8; the swaps
  # may not bring hold under 5 ps where it was above
  if {$setup_vt >= 0 && $hold_vt >= min($hold_before, 5.0)} {
    set vt_done 1
  }
}

# Routed nets fail only where repair_design finds a long wire the global
# route did not show; the rest of the layout stays as it is.
set vt_round_stop [expr {$eco_round == 3 && !$vt_done}]
if {$repairs > 0 && !$vt_done && !$vt_round_stop} {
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
  if {!$incremental_open} {
    global_route -start_incremental
  }

  # Nets that the repair makes or changes need an estimate. Without one the
  # timer gave them wire load models, with no wire at all: T12's first round
  # found no setup miss after its slew buffers on the -14.8 ps path, and its
  # route then read -20.5 ps. The placement estimate is set up first and the
  # extraction read again over it, so unchanged nets keep their extracted
  # values and changed ones are estimated.
  set slack_extracted [list [corner_slack slow max] [corner_slack fast min]]
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $scratch_dir/5_eco.spef
  }
  puts [report_corner_slack "routed, estimates set"]
  foreach before [concat {*}$slack_extracted] after [concat [corner_slack slow max] [corner_slack fast min]] {
    if {abs($before - $after) > 0.01} {
      error "ECO: the extraction read over the estimates gives other slack than the extraction alone"
    }
  }

  if {$clock_repair} {
    set clock_report [open $reports/5_eco_clock.txt w]
    puts $clock_report "Clock repair of ECO round 1 (flow/eco_clock.tcl), on [file tail $eco_input]"
    puts $clock_report "clock pins over $eco_clock_slew_limit ps before: $clock_slew_before"
    set clock_repeaters [eco_clock_repeaters $eco_clock_slew_limit $clock_report]
    set clock_swaps [eco_port_skew $port_registers $eco_port_bound $eco_port_lead $clock_report]
    set clock_slew_estimated [eco_clock_slew_count $eco_clock_slew_limit]
    puts $clock_report "clock pins over $eco_clock_slew_limit ps after, new nets estimated: $clock_slew_estimated"
    puts $clock_report "port registers after: [eco_format_offsets [eco_port_offsets $port_registers]]"
    close $clock_report
    puts "Clock repair: $clock_repeaters repeaters, $clock_swaps delay buffers to RVT,\
      $clock_slew_estimated clock pins over the limit on estimates (5_eco_clock.txt)"

    # The tree has moved, so setup and hold are read again and each is
    # repaired to its margin where it lies under it
    set timing_clock [report_corner_slack "clock repair"]
    puts $timing_clock
    set setup_repair [expr {[lindex [corner_slack slow max] 0] < $eco_setup_margin}]
    set hold_repair [expr {[lindex [corner_slack fast min] 0] < $eco_hold_margin
      || [lindex [corner_slack slow min] 0] < $eco_hold_margin}]
  }

  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]
  # After T28's clock repair the setup repair stopped at its first move,
  # on the path into u_part2/scan_in[0], with GRT-0703 (no route segment
  # at the pin position). The nets at the partitions' pins and their
  # drivers are therefore left to the hold repair.
  if {$setup_repair} {
    set pin_nets {}
    set pin_drivers {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match u_part* [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        lappend pin_nets [sta::find_net [$net getName]]
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
            lappend pin_drivers [sta::find_instance [[$other getInst] getName]]
          }
        }
      }
    }
    set pin_nets [lsort -unique [lsearch -all -inline -not -exact $pin_nets NULL]]
    set pin_drivers [lsort -unique [lsearch -all -inline -not -exact $pin_drivers NULL]]
    puts "Setup repair leaves [llength $pin_nets] partition pin nets and [llength $pin_drivers] drivers alone"
    set_dont_touch $pin_nets
    set_dont_touch $pin_drivers
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    unset_dont_touch $pin_nets
    unset_dont_touch $pin_drivers
  }
  if {$hold_repair} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  }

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
  # get_cells reads a database name such as result\[50\] as a pattern and
  # finds nothing (STA-0349 in T7's ECO, which left that cell unpadded);
  # find_instance takes the name as it is
  set moved_insts {}
  foreach name $moved {
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
      error "ECO: instance $name not found by the timer"
    }
    lappend moved_insts $sta_inst
  }
  if {[llength $moved_insts] > 0} {
    set_placement_padding -instances $moved_insts -left 2 -right 2
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $reports/5_eco${eco_suffix}_congestion.rpt

  # The router keeps a net's old wires unless they are removed. Nets of the
  # cells around a new or resized cell lose theirs too, so that the new
  # cells' pins can be reached.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed [$inst getBBox]
    }
  }
  # Every cell on a net whose pins changed counts too
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [dict exists $pins_before $name] \
        && [dict get $pins_before $name] ne [net_pins $net]} {
      foreach iterm [$net getITerms] {
        lappend changed [[$iterm getInst] getBBox]
      }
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

  # Wire ends on gcell lines inside pins of their own net
  # The router's workers are cut on gcell lines, and the full route leaves
  # a wire end wherever a worker edge crossed a wire (45 of them inside the
  # M2 pins of SDFH flops on T8). When a later worker whose edge lies on
  # such a line routes the net again, the end takes the pin into that
  # worker, and where every access point of the pin lies beyond the line
  # the router stops with DRT-1231. Such nets are therefore routed again
  # from the start. Macro pins are left out, since their access points lie
  # on the wire ends.
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y [dict create]
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set cut_at_pins 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set ends {}
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      set point [$path cget -point]
      lappend ends [list [$point x] [$point y] [[$path cget -layer] getName]]
      while {[$path_iterator getNextShape $path_shape]} {
        set point [$path_shape cget -point]
        lappend ends [list [$point x] [$point y] [[$path_shape cget -layer] getName]]
      }
    }
    set on_lines {}
    foreach end $ends {
      lassign $end x y
      if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
        lappend on_lines $end
      }
    }
    set inside 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        foreach end $on_lines {
          lassign $end x y layer_name
          if {$layer_name eq [$layer getName] && $x >= [$rect xMin] && $x <= [$rect xMax] \
              && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            set inside 1
          }
        }
      }
    }
    if {$inside} {
      odb::dbWire_destroy [$net getWire]
      incr cut_at_pins
    }
  }
  puts "Nets with a wire end on a gcell line inside their own pin, routed again: $cut_at_pins"

  # The router runs in sessions of its own. Should it still stop with
  # DRT-1231, the wires of the nets around the named pins are removed and
  # the route run again, up to three times; after that the routed database
  # goes on unchanged, and the misses stay for sign-off to judge.
  set failure ""
  set routed_file $scratch_dir/5_eco_routed.odb
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    write_db $scratch_dir/5_eco_placed.odb
    set route_log $build_dir/logs/5_eco${eco_suffix}_route_$attempt.log
    set failure ""
    if {![catch {exec env ECO_IN=$scratch_dir/5_eco_placed.odb ECO_OUT=$routed_file \
        openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/eco_route.tcl \
        > $route_log 2>@1}]} {
      set stream [open $route_log]
      set text [read $stream]
      close $stream
      if {[string first "FLOW STAGE DONE eco route" $text] >= 0} {
        break
      }
    }
    set stream [open $route_log]
    set text [read $stream]
    close $stream
    set blocked [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have} $text]
    if {[llength $blocked] == 0} {
      set failure "the router stopped, see [file tail $route_log]"
      break
    }
    set failure "the router found no access to [llength $blocked] pins"
    set cleared 0
    foreach {match blocked_inst} $blocked {
      set inst [$block findInst [string map {\\ {}} $blocked_inst]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $blocked_inst]
      }
      if {$inst eq "NULL"} {
        continue
      }
      set box [$inst getBBox]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach \
            || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
          }
        }
      }
    }
    puts "Route attempt $attempt: no access to [expr {[llength $blocked] / 2}] pins; wires of $cleared nets around them removed"
  }
  if {$failure eq ""} {
    extract $routed_file
  } else {
    puts "ECO route failed: $failure"
  }
}

set summary [open $reports/5_eco${eco_suffix}.txt w]
puts $summary "ECO round $eco_round, on [file tail $eco_input]"
puts $summary "Slew violations before:  $slew_before"
puts $summary "Load violations before:  $load_before"
puts $summary "Clock pins over $eco_clock_slew_limit ps before: $clock_slew_before"
puts $summary $references
puts $summary $timing_before
if {$vt_done} {
  puts $summary "Setup repaired by $vt_swaps Vt swaps alone; every wire stays as routed"
  set timing_after [report_corner_slack "after ECO"]
  puts $timing_after
  puts $summary $timing_after
  lassign [electrical_report $reports/5_eco${eco_suffix}_after.txt] slew_after load_after
  puts $summary "Slew violations after:   $slew_after"
  puts $summary "Load violations after:   $load_after"
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $reports/5_eco${eco_suffix}_after.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $reports/5_eco${eco_suffix}_after.txt
  # The swaps go onto the routed database in a session of their own
  # (flow/eco_swap.tcl), since this session's timer updates took the
  # swapped cells' wires away
  set swap_file $scratch_dir/5_eco_swaps.txt
  set stream [open $swap_file w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $vt_masters $name]} {
      puts $stream [list $name $master]
    }
  }
  close $stream
  exec env ECO_IN=$eco_input ECO_OUT=$build_dir/5_eco.odb ECO_SWAPS=$swap_file \
    openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/eco_swap.tcl \
    >@ stdout 2>@ stderr
  puts $summary "Swaps applied to the routed database, every wire kept (flow/eco_swap.tcl)"
} elseif {$vt_round_stop} {
  puts $summary "The third round found no setup miss that Vt swaps alone close; its input goes on unchanged"
  puts "ECO round 3: no setup miss that Vt swaps alone close; its input goes on unchanged"
  file copy -force $eco_input $build_dir/5_eco.odb
} elseif {$repairs == 0} {
  puts $summary "No repair needed; the routed database goes on unchanged"
  file copy -force $eco_input $build_dir/5_eco.odb
} elseif {$failure ne ""} {
  puts $summary "ECO round failed, $failure; the routed database goes on unchanged"
  puts "ECO round failed, $failure; the routed database goes on unchanged"
  file copy -force $eco_input $build_dir/5_eco.odb
} else {
  lassign [electrical_report $reports/5_eco${eco_suffix}_after.txt] slew_after load_after
  set timing_after [report_corner_slack "after ECO"]
  puts $timing_after
  puts $summary "Slew violations after:   $slew_after"
  puts $summary "Load violations after:   $load_after"
  puts $summary $timing_after
  puts "After ECO: $slew_after slew and $load_after load violations"
  set clock_slew_after [eco_clock_slew_count $eco_clock_slew_limit]
  set port_after [eco_format_offsets [eco_port_offsets $port_registers]]
  puts $summary "Clock pins over $eco_clock_slew_limit ps after: $clock_slew_after"
  puts $summary "Port registers after: $port_after"
  puts "After ECO: $clock_slew_after clock pins over $eco_clock_slew_limit ps; port registers $port_after"
  set setup_after [lindex [corner_slack slow max] 0]
  set hold_after [lindex [corner_slack fast min] 0]
  if {$eco_round == 1 && ($setup_after < $eco_setup_margin || $hold_after < 0)} {
    puts $summary [format "Setup %.1f ps at SS, hold %.1f ps at FF after the route: second round (5_eco_round2.txt)" \
      $setup_after $hold_after]
    close $summary
    file copy -force $routed_file $scratch_dir/5_eco_round1.odb
    exec env ECO_ROUND=2 openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
      flow/eco.tcl >@ stdout 2>@ stderr
    exit
  }
  if {$eco_round == 2 && $setup_after < $eco_setup_margin && $hold_after >= 0
      && $slew_after == 0 && $load_after == 0} {
    puts $summary [format "Setup %.1f ps at SS with no slew, load or hold miss after the route: third round, Vt swaps alone (5_eco_round3.txt)" \
      $setup_after]
    close $summary
    file copy -force $routed_file $scratch_dir/5_eco_round2.odb
    exec env ECO_ROUND=3 openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
      flow/eco.tcl >@ stdout 2>@ stderr
    exit
  }
  file copy -force $routed_file $build_dir/5_eco.odb
}
close $summary
puts "FLOW STAGE DONE 5_eco.odb"
