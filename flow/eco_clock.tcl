# ============================================================================
# eco_clock.tcl
# Clock-pin slew and port-register skew on the routed top
# ============================================================================
# Sourced by flow/eco.tcl. The first round reads both needs on the routed
# database with its extracted parasitics, and mends them in the general
# path, ahead of the resizer's slew, load, setup and hold repair, so that
# that repair and the route see the mended tree.
#
# Run T27's routed top (commit dfd9f5b), read by sign-off's extraction at SS:
# - Nine clock-tree pins over the SDC's clock-path limit of 75 ps
#   (constraints/bsr_top/common.sdc): six leaf buffers of one BUFx16f
#   repeater net, 30 to 81 um from it (96.4 to 133.2 ps); the pin buffer's
#   net, 178 um north to the register tree's first buffer (117.5 ps) and
#   91 um to the partition branch (86.3 ps); and the pass-through branch's
#   first delay buffer, 151 um south of that first buffer (88.2 ps). The tree
#   stage repairs slew on placement estimates with clock wires on M5
#   (flow/cts_top.tcl), and the routed wires read otherwise: 123.5 ps
#   estimated against 133.2 ps extracted at the leaves, 157.3 ps against
#   117.5 ps on the pin buffer's net.
# - Registers on port paths: the pass-through registers' earliest 48.8 ps
#   before the mean register at SS, where sign-off allows 5% of the period
#   (44.45 ps); 55 of 893 over. The tree stage sets the branch 30 ps before
#   the mean on placement estimates; routed, the branch's registers lay
#   41.3 ps before it on average.

# The SDC's clock-path slew limit, in ps
set eco_clock_slew_limit 75.0
# Port registers are held within this of the mean at either corner, 8.45 ps
# inside sign-off's 44.45 ps, as the tree stage holds the branch
set eco_port_bound 36e-12
# The pass-through branch is brought no earlier than this before the mean
# at SS, 10 ps inside the bound, since the new nets are estimated
set eco_port_lead 26e-12

proc eco_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "ECO clock: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] not found by the timer"
  }
  return $pin
}

proc eco_pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]
}

# Clock-tree input pins over the limit in any mode, the test_mode tree
# too: {net name} -> {{iterm slew} ...}, sorted by net name
proc eco_clock_slew_pins {limit} {
  set block [ord::get_db_block]
  unset_case_analysis [get_ports test_mode]
  sta::worst_slack_cmd max
  set over [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV|ICG|SDF|DFF)} [$master getName]] && ![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [eco_pin $iterm]
      if {![sta::is_clock $pin]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        dict lappend over [[$iterm getNet] getName] [list $iterm $slew]
      }
    }
  }
  set_case_analysis 0 [get_ports test_mode]
  set sorted [dict create]
  foreach name [lsort [dict keys $over]] {
    dict set sorted $name [dict get $over $name]
  }
  return $sorted
}

proc eco_clock_slew_count {limit} {
  set count 0
  dict for {name pins} [eco_clock_slew_pins $limit] {
    incr count [llength $pins]
  }
  return $count
}

# Registers of clk on port paths, as sign-off counts them: the ends of the
# data inputs' fan-out and the starts of the outputs' fan-in
proc eco_port_registers {} {
  set inputs {}
  foreach port [get_ports -filter "direction==input"] {
    if {[get_full_name $port] ni {clk clk_reg tck rst_n trst_n scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set names [dict create]
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    dict set names [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [get_ports -filter "direction==output"] -startpoints_only -only_cells] {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

# {corner {earliest latest earliest_register}}: port registers of clk from
# the mean register, at both corners
proc eco_port_offsets {registers} {
  set all [dict get [::clock_arrival::all_corner_latencies [::clock_arrival::macros]] clk]
  set result [dict create]
  foreach corner {slow fast} {
    set sum 0.0
    dict for {pin corners} $all {
      set sum [expr {$sum + [dict get $corners $corner]}]
    }
    set mean [expr {$sum / [dict size $all]}]
    set earliest 1.0
    set latest -1.0
    set first ""
    dict for {pin corners} $all {
      set name [get_full_name [$pin instance]]
      if {![dict exists $registers $name]} {
        continue
      }
      set offset [expr {[dict get $corners $corner] - $mean}]
      if {$offset < $earliest} {
        set earliest $offset
        set first $name
      }
      set latest [expr {max($latest, $offset)}]
    }
    dict set result $corner [list $earliest $latest $first]
  }
  return $result
}

proc eco_format_offsets {offsets} {
  set parts {}
  foreach corner {slow fast} {
    lassign [dict get $offsets $corner] earliest latest first
    lappend parts [format "%s %+.1f to %+.1f ps (earliest %s)" $corner \
      [expr {$earliest * 1e12}] [expr {$latest * 1e12}] $first]
  }
  join $parts "; "
}

proc eco_port_skew_miss {registers bound} {
  set offsets [eco_port_offsets $registers]
  foreach corner {slow fast} {
    lassign [dict get $offsets $corner] earliest latest
    if {$earliest < -$bound || $latest > $bound} {
      return 1
    }
  }
  return 0
}

# Each clock net with pins over the limit gets a repeater for those pins, a
# copy of its driver's cell at the mean of the driver's and those pins'
# positions, on the net's routing rule. On T27's nets this splits the
# 80 um repeater net at its six far leaves and each long wire of the pin
# buffer's net and the pass-through branch's start at about its middle;
# on estimates with M5 clock wires (the flow's) the pins then read 26.6
# to 74.1 ps at SS.
proc eco_clock_repeaters {limit report} {
  set block [ord::get_db_block]
  set count 0
  dict for {name pins} [eco_clock_slew_pins $limit] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts $report "no driver cell on $name; its pins stay over the limit"
      continue
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {![regexp {^BUF} $master]} {
      set master BUFx16f_ASAP7_75t_SL
    }
    set xs {}
    set ys {}
    lassign [eco_pin_center $driver] x y
    lappend xs $x
    lappend ys $y
    set loads {}
    set slews {}
    foreach entry $pins {
      lassign $entry iterm slew
      lassign [eco_pin_center $iterm] x y
      lappend xs $x
      lappend ys $y
      lappend loads [eco_pin $iterm]
      lappend slews [format "%s %.1f" [get_full_name [eco_pin $iterm]] $slew]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set rule [$net getNonDefaultRule]
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    insert_buffer -net $name -load_pins $loads -buffer_cell $master -location [list $x $y] \
      -buffer_name clkbuf_eco_${count}_ -net_name clknet_eco_${count}_
    set added ""
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]]} {
        set added $inst
      }
    }
    if {$added eq ""} {
      error "ECO clock: no repeater inserted on $name"
    }
    set new_net ""
    foreach iterm [$added getITerms] {
      if {[$iterm isOutputSignal]} {
        set new_net [$iterm getNet]
      }
    }
    if {$rule ne "NULL" && $new_net ne ""} {
      $new_net setNonDefaultRule $rule
    }
    puts $report [format "repeater %s (%s) at %.2f %.2f on %s%s from %s, for %s" \
      [$added getName] $master $x $y $name [expr {$rule ne "NULL" ? " (rule [$rule getName])" : ""}] \
      [$source getName] [join $slews ", "]]
    incr count
  }
  return $count
}

# Where the earliest port registers are the pass-through branch's and lie
# more than the lead before the mean at SS, its delay buffers take RVT in
# place of SLVT, one at a time from the root, while every port register
# stays within the bound at both corners. The cells keep their outline and
# pins, so no wire moves. RVT adds more delay at SS than at FF, so the
# branch's FF side moves less (flow/cts_top.tcl chose SLVT for that reason).
proc eco_port_skew {registers bound lead report} {
  set block [ord::get_db_block]
  set offsets [eco_port_offsets $registers]
  puts $report "port registers, from the mean register: [eco_format_offsets $offsets]"
  set swaps 0
  for {set index 0} {1} {incr index} {
    lassign [dict get $offsets slow] earliest latest first
    if {$earliest >= -$lead} {
      break
    }
    if {![string match u_passthru.* $first]} {
      puts $report "the earliest port register is not the pass-through branch's; no swap"
      break
    }
    set inst ""
    foreach candidate [$block getInsts] {
      if {[regexp "^clkbuf_passthru_delay_${index}_\\d*\$" [$candidate getName]]} {
        set inst $candidate
      }
    }
    if {$inst eq ""} {
      puts $report "no delay buffer left to swap"
      break
    }
    set master [[$inst getMaster] getName]
    if {![regsub {_SL$} $master {_R} slower]} {
      puts $report "[$inst getName] is $master; no swap"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $slower]
    set trial [eco_port_offsets $registers]
    set within 1
    foreach corner {slow fast} {
      lassign [dict get $trial $corner] trial_earliest trial_latest
      if {$trial_latest > $bound} {
        set within 0
      }
    }
    if {!$within} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      puts $report "[$inst getName] as $slower would take a port register out of the bound; kept as $master"
      break
    }
    set offsets $trial
    incr swaps
    puts $report "[$inst getName] from $master to $slower: [eco_format_offsets $offsets]"
  }
  return $swaps
}
