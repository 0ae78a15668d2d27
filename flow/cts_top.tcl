# ============================================================================
# cts_top.tcl
# Top clock branches, group balance, macro clocks and slew
# ============================================================================

source flow/scan_order.tcl

# insert_buffer appends a number to the names that it is given, so a name
# that another one begins with ends in an underscore
proc inserted_inst {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}\\d*\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance named $prefix, found [llength $found]"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output net"
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]
}

# ----------------------------------------------------------------------------
# Partition branch
# ----------------------------------------------------------------------------

# The partitions hang on a branch of their own from the port buffer: a
# buffer at the middle of the four clock pins drives one buffer for the
# north pair and one for the south pair, each midway between its two pins.
# One buffer driving all four pins over about 140 um of wire each gave
# 431 ps of slew at the pins with placement estimates.
proc connect_partition_clocks {pins} {
  set port_net [output_net [inserted_inst clkbuf_port]]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    $iterm connect $port_net
    lassign [pin_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  set middle_x [expr {$sum_x / $count}]
  set middle_y [expr {$sum_y / $count}]
  set load_pins {}
  foreach iterm $pins {
    lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  insert_buffer -net [$port_net getName] -load_pins $load_pins \
    -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $middle_x $middle_y] \
    -buffer_name clkbuf_partitions -net_name clknet_partitions
  set branch_net [output_net [inserted_inst clkbuf_partitions]]

  # The port sits at the die's edge, about 185 um from the middle of the
  # pins. Run T5 had 154 ps of slew at the end of that wire, so a repeater
  # halfway drives the branch.
  lassign [pin_center [[inserted_inst clkbuf_port] findITerm Y]] port_x port_y
  insert_buffer -net [$port_net getName] -load_pins [get_pins [[inserted_inst clkbuf_partitions] getName]/A] \
    -buffer_cell BUFx16f_ASAP7_75t_SL \
    -location [list [expr {($port_x + $middle_x) / 2}] [expr {($port_y + $middle_y) / 2}]] \
    -buffer_name clkbuf_partitions_trunk -net_name clknet_partitions_trunk
  foreach side {north south} {
    set group {}
    set group_x 0.0
    set group_y 0.0
    foreach iterm $pins {
      lassign [pin_center $iterm] x y
      if {($side eq "north") == ($y > $middle_y)} {
        lappend group [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set group_x [expr {$group_x + $x}]
        set group_y [expr {$group_y + $y}]
      }
    }
    if {[llength $group] == 0} {
      error "no partition clock pin on the $side side"
    }
    insert_buffer -net [$branch_net getName] -load_pins $group \
      -buffer_cell BUFx12f_ASAP7_75t_SL \
      -location [list [expr {$group_x / [llength $group]}] [expr {$group_y / [llength $group]}]] \
      -buffer_name clkbuf_partitions_${side}_ -net_name clknet_partitions_${side}_
  }
  puts "Partition clock pins on [[output_net [inserted_inst clkbuf_partitions]] getName]"
}

# Every net from the pin buffer to the partitions' pins, the trunk and the
# partition branch, is routed at twice the spacing and the layer's minimum
# width. The clock layers' width tables (M4 and M5: 0.024, 0.120 um and up;
# M6 and M7: 0.032, 0.160 um and up) hold no double width. T16, the first
# top routed with the trunk at double width, kept 12 to 28 RECTONLY markers
# on M4 and M5 from the 11th to the 25th iteration of detailed routing and
# was stopped; T14, without the trunk rule, routed clean. A wire of double
# width that meets a minimum-width via or pin is not a rectangle.
proc trunk_rule {} {
  set block [ord::get_db_block]
  create_ndr -name clock_trunk -width *1 -spacing *2
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bsr_part"} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      lappend names [$net getName]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  foreach name [lsort -unique $names] {
    assign_ndr -ndr clock_trunk -net $name
  }
  puts "Nets on the trunk rule: [llength [lsort -unique $names]]"
}

# ----------------------------------------------------------------------------
# Gated and free branches
# ----------------------------------------------------------------------------

# Flops in the fanout of a clock-tree instance, through buffers, inverters
# and clock gates
proc branch_flops {inst} {
  set flops {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        set master [[$next getMaster] getName]
        if {[regexp {^(BUF|INV|ICG)} $master]} {
          lappend pending $next
        } elseif {[regexp {^(SDF|DFF)} $master]} {
          lappend flops [$next getName]
        }
      }
    }
  }
  return $flops
}

proc flop_latencies {corner} {
  set times [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set times [string map {\\ {}} [get_full_name [$pin instance]]] [dict get $corners $corner]
  }
  return $times
}

proc branch_latency {flops times} {
  set values {}
  foreach flop $flops {
    set name [string map {\\ {}} $flop]
    if {[dict exists $times $name]} {
      lappend values [dict get $times $name]
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK clk}} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}

# Moves a clock input onto the input net of the buffer that drives it, and
# takes that buffer out if nothing else hangs on it. A driver more than
# 60 um away is left alone, because without that bound one macro's clock
# buffer had 266 ps of input slew.
proc raise_clock_input {iterm} {
  set old_net [$iterm getNet]
  set driver [$old_net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set upper [$driver getInst]
  if {![string match BUF* [[$upper getMaster] getName]] || [string match clkbuf_port* [$upper getName]]} {
    return 0
  }
  set new_driver [[[$upper findITerm A] getNet] getFirstOutput]
  if {$new_driver eq "NULL"} {
    return 0
  }
  lassign [pin_center $new_driver] driver_x driver_y
  lassign [pin_center $iterm] load_x load_y
  if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > 60} {
    return 0
  }
  $iterm disconnect
  $iterm connect [[$upper findITerm A] getNet]
  set loads 0
  foreach load [$old_net getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $upper
    odb::dbNet_destroy $old_net
  }
  return 1
}

# Net below the port buffer where the register tree and the clock gates'
# tree part, and the register tree's pin on it
proc register_tree_pin {} {
  set net [output_net [inserted_inst clkbuf_port]]
  while {1} {
    set branches {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set flops [branch_flops [$iterm getInst]]
        if {[llength $flops] > 0} {
          lappend branches [list $iterm $flops]
        }
      }
    }
    if {[llength $branches] == 0} {
      error "no registers below [$net getName]"
    }
    if {[llength $branches] > 1} {
      break
    }
    set net [output_net [[lindex $branches 0 0] getInst]]
  }
  set best ""
  set most -1
  foreach branch $branches {
    set free 0
    foreach flop [lindex $branch 1] {
      if {![info exists ::gated_flop([string map {\\ {}} $flop])]} {
        incr free
      }
    }
    if {$free > $most} {
      set best [lindex $branch 0]
      set most $free
    }
  }
  return $best
}

# The tree builder balances each clock gate's registers only coarsely
# against the register tree: run T5 had the gates' register groups between
# 364 and 435 ps at SS and the ungated registers at 398 ps, and scan chains
# that run across the groups made a third of its hold misses. Every group
# gets buffers ahead of its gate, and the ungated registers ahead of their
# tree's root, until it is within 10 ps of the latest group. Moving late
# gates up the tree instead loaded the upper nets and made them later.
proc balance_gate_groups {report} {
  set block [ord::get_db_block]
  array unset ::gated_flop
  set groups {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set flops [branch_flops $inst]
      foreach flop $flops {
        set ::gated_flop([string map {\\ {}} $flop]) 1
      }
      lappend groups [list [clock_input $inst] $flops]
    }
  }
  set free {}
  dict for {name time} [flop_latencies slow] {
    if {![info exists ::gated_flop($name)] && ![string match u_part* $name]} {
      lappend free $name
    }
  }
  lappend groups [list [register_tree_pin] $free]

  set times [flop_latencies slow]
  set target ""
  foreach group $groups {
    set mean [branch_latency [lindex $group 1] $times]
    if {$mean ne "" && ($target eq "" || $mean > $target)} {
      set target $mean
    }
  }

  set buffers 0
  for {set round 0} {$round < 6} {incr round} {
    set times [flop_latencies slow]
    set early {}
    set means {}
    set index 0
    foreach group $groups {
      set mean [branch_latency [lindex $group 1] $times]
      if {$mean ne ""} {
        lappend means $mean
        if {$target - $mean > 10e-12} {
          lappend early [list $index [expr {$target - $mean}]]
        }
      }
      incr index
    }
    puts $report [format "round %d  target %6.1f ps  groups %6.1f to %6.1f ps  early %d" $round \
      [expr {$target * 1e12}] [expr {[tcl::mathfunc::min {*}$means] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$means] * 1e12}] [llength $early]]
    flush $report
    if {[llength $early] == 0} {
      break
    }
    # An RVT BUFx4 adds about 30 ps at SS and an SLVT BUFx12f about 15.
    # Each group is delayed at its newest buffer from then on.
    foreach entry $early {
      lassign $entry index deficit
      set iterm [lindex $groups $index 0]
      set cell [expr {$deficit > 28e-12 ? "BUFx4_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_SL"}]
      set name clkbuf_gate_${buffers}_
      insert_buffer -load_pins [pin_of $iterm] -buffer_cell $cell -location [pin_center $iterm] \
        -buffer_name $name -net_name clknet_gate_${buffers}_
      lset groups $index 0 [[inserted_inst $name] findITerm A]
      incr buffers
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts "Delay buffers ahead of the gate groups: $buffers"
}

# The captured-image macros need 50 ps of hold on every input and have
# several hundred picoseconds of setup slack on them. Their clock buffers
# therefore move up the register tree, one level a round, until the macro
# is clocked at least 90 ps at SS before the top's mean register or the next
# driver up is too far away. The lead leaves most of their inputs' hold to
# the write registers' own clock-to-output.
proc advance_macro_clocks {report} {
  set block [ord::get_db_block]
  set lead 90e-12
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_macro_\d+$} [$inst getName]]} {
      lappend buffers $inst
    }
  }
  for {set round 0} {$round < 8} {incr round} {
    set goal [expr {[mean_flop_latency slow] - $lead}]
    set moved 0
    foreach buffer $buffers {
      set input [$buffer findITerm A]
      foreach iterm [[output_net $buffer] getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [pin_of $iterm]
        }
      }
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
      puts $report [format "round %d  %-28s %6.1f ps, goal %6.1f ps" $round [$buffer getName] \
        [expr {$arrival * 1e12}] [expr {$goal * 1e12}]]
      if {$arrival <= $goal} {
        continue
      }
      incr moved [raise_clock_input $input]
    }
    flush $report
    if {$moved == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# Clock pins over the limit at SS: a pin far from its driver gets a
# repeater halfway, and a near one a stronger driver. A weak clock gate is
# sized up either way. The pins are all read before any change, because the
# estimates go stale after an edit (EST-0104).
proc repair_clock_slew {report limit} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set worst [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG|SDF|DFF)} $master] && ![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [pin_of $iterm]
      if {![sta::is_clock $pin]} {
        continue
      }
      set slew [get_property $pin slew_max]
      set net [$iterm getNet]
      if {$slew > $limit && (![dict exists $worst $net] || $slew > [lindex [dict get $worst $net] 0])} {
        dict set worst $net [list $slew $iterm]
      }
    }
  }

  set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  set strong_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set repeaters 0
  set weak_gates {}
  set weak_buffers {}
  dict for {net entry} $worst {
    lassign $entry slew iterm
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[string match clkbuf_port* [$source getName]]} {
      continue
    }
    lassign [pin_center $driver] driver_x driver_y
    lassign [pin_center $iterm] load_x load_y
    set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    puts $report [format "slew %6.1f ps at %s, %5.1f um from %s" $slew [get_full_name [pin_of $iterm]] \
      $distance [$source getName]]
    # A resized cell leaves the estimates stale for insert_buffer, which
    # stopped with EST-0104, so cells are resized after the repeaters
    if {[string match ICGx1_* [[$source getMaster] getName]]} {
      lappend weak_gates $source
    }
    if {$distance > 30} {
      # A net of a few buffers, such as the partition branch, gets a
      # repeater for each far load, so that its branches stay alike. A
      # leaf net gets one for all of its loads.
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] <= 4} {
        set groups [lmap load $loads {list $load}]
      } else {
        set groups [list $loads]
      }
      foreach group $groups {
        if {[llength $group] == 1} {
          lassign [pin_center [lindex $group 0]] load_x load_y
          if {abs($load_x - $driver_x) + abs($load_y - $driver_y) <= 30} {
            continue
          }
        }
        insert_buffer -net [$net getName] -load_pins [lmap load $group {pin_of $load}] \
          -buffer_cell BUFx16f_ASAP7_75t_SL \
          -location [list [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]] \
          -buffer_name clkbuf_repeater_${repeaters}_ -net_name clknet_repeater_${repeaters}_
        incr repeaters
      }
    } elseif {[regexp {^BUFx(2|3|4|5|6f|8|10|12|12f)_} [[$source getMaster] getName]]} {
      lappend weak_buffers $source
    }
  }
  foreach gate $weak_gates {
    $gate swapMaster $strong_gate
  }
  foreach buffer $weak_buffers {
    $buffer swapMaster $strong_buffer
  }
  flush $report
  detailed_placement
  estimate_parasitics -placement
  puts "Clock nets repaired for slew: [dict size $worst], repeaters $repeaters"
}

# ----------------------------------------------------------------------------
# Insertion balance
# ----------------------------------------------------------------------------

proc mean_flop_latency {corner} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    lappend values [dict get $corners $corner]
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc partition_pin_latency {corner} {
  # Arrivals are read from the timer's paths, so timing is brought up to date
  sta::worst_slack_cmd max
  set values {}
  foreach pin [get_pins u_part*/clk] {
    set vertex [lindex [$pin vertices] 0]
    lappend values [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc partition_insertion {} {
  set stream [open build/bsr_part/reports/6_final_clock.txt]
  set insertion ""
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "slow"} {
      set insertion [expr {[lindex $line 1] * 1e-12}]
    }
  }
  close $stream
  if {$insertion eq ""} {
    error "the partition's insertion delay at SS is missing"
  }
  return $insertion
}

# Takes out a buffer that insert_buffer put in, its loads back on its input
proc unbuffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no buffer $name to take out"
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
}

# The partitions' registers are clocked their own insertion after their
# pins. Whichever side is early, the top's register tree or the partition
# branch, gets one buffer more ahead of it, until the two are within 10 ps
# or the early side turns late.
proc balance_partition_clocks {report_file} {
  set report [open $report_file w]

  # Sign-off holds clock pins to 60 ps at TT. A wire-limited pin reads
  # almost the same at TT as at SS on placement estimates (run T5: 72 and
  # 75 ps), and routing added about 10%, so the tree is held to 50 ps at SS.
  repair_clock_slew $report 50
  repair_clock_slew $report 50

  # The macros' buffers load the upper register tree nets that they move
  # onto, so the groups are balanced after them
  advance_macro_clocks $report
  repair_clock_slew $report 50
  balance_gate_groups $report
  build_passthru_branch $report
  set insertion [partition_insertion]
  set port_net [output_net [inserted_inst clkbuf_port]]
  set partition_buffer [inserted_inst clkbuf_partitions_trunk]
  set root_pins {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $partition_buffer} {
      lappend root_pins [pin_of $iterm]
      set root_location [pin_center $iterm]
    }
  }
  set partition_pins [get_pins [$partition_buffer getName]/A]
  set buffers 0
  set previous ""
  set last_buffer ""
  while {1} {
    set partitions [expr {[partition_pin_latency slow] + $insertion}]
    set flops [mean_flop_latency slow]
    set difference [expr {$partitions - $flops}]
    puts $report [format "buffers %2d  partition registers %6.1f ps  top registers %6.1f ps" \
      $buffers [expr {$partitions * 1e12}] [expr {$flops * 1e12}]]
    flush $report
    # A buffer moves its side by about 32 ps at SS, so the balance stops
    # within 10 ps, or where the early side turns late
    if {abs($difference) < 10e-12 || $buffers >= 24} {
      break
    }
    if {$previous ne "" && $previous * $difference < 0} {
      # Where the last buffer overshot by more than the gap it closed (run
      # T3: -20.1 ps became +36.7 ps, one buffer on the partition branch
      # moving it 56 ps), stronger cells take its place, and the closest of
      # them, or no buffer, stays. Run T4 kept no buffer, with the
      # partitions' registers 20.1 ps early, and its hold repair ran out of
      # buffers (8,637, RSZ-0060).
      if {abs($difference) > abs($previous)} {
        set inst [[ord::get_db_block] findInst $last_buffer]
        set best_cell BUFx4_ASAP7_75t_R
        set best $difference
        foreach cell {BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} {
          $inst swapMaster [[ord::get_db] findMaster $cell]
          detailed_placement
          estimate_parasitics -placement
          set trial [expr {[partition_pin_latency slow] + $insertion - [mean_flop_latency slow]}]
          puts $report [format "buffers %2d  last buffer as %s, %6.1f ps apart" \
            $buffers $cell [expr {$trial * 1e12}]]
          if {abs($trial) < abs($best)} {
            set best $trial
            set best_cell $cell
          }
        }
        if {abs($previous) <= abs($best)} {
          unbuffer $last_buffer
          incr buffers -1
          set difference $previous
          puts $report [format "buffers %2d  last buffer removed, %6.1f ps apart" \
            $buffers [expr {$difference * 1e12}]]
        } else {
          $inst swapMaster [[ord::get_db] findMaster $best_cell]
          set difference $best
          puts $report [format "buffers %2d  last buffer kept as %s, %6.1f ps apart" \
            $buffers $best_cell [expr {$difference * 1e12}]]
        }
        detailed_placement
        estimate_parasitics -placement
        flush $report
      }
      break
    }
    set previous $difference
    set name clkbuf_delay_${buffers}_
    if {$difference > 0} {
      insert_buffer -net [$port_net getName] -load_pins $root_pins \
        -buffer_cell BUFx4_ASAP7_75t_R -location $root_location \
        -buffer_name $name -net_name clknet_delay_${buffers}_
      set root_pins [get_pins [[inserted_inst $name] getName]/A]
      set last_buffer [[inserted_inst $name] getName]
    } else {
      insert_buffer -net [$port_net getName] -load_pins $partition_pins \
        -buffer_cell BUFx4_ASAP7_75t_R -location [pin_center [$partition_buffer findITerm A]] \
        -buffer_name $name -net_name clknet_delay_${buffers}_
      set partition_pins [get_pins [[inserted_inst $name] getName]/A]
      set last_buffer [[inserted_inst $name] getName]
    }
    incr buffers
    detailed_placement
    estimate_parasitics -placement
  }
  close $report
  if {abs($difference) > 25e-12} {
    error "the top's and the partitions' registers stay [expr {$difference * 1e12}] ps apart"
  }
  puts "Delay buffers for the balance: $buffers"
  trunk_rule

  # The port budgets' reference registers are chosen again
  read_sdc $::sdc_file

  # The kit's HB delay cells fall under the platform's *xp* exclusion. The
  # top's hold repair, after the setup repair that follows, takes them: one
  # mends a scan input that otherwise takes two or three buffers (trial on
  # T5's tree: 10,192 hold buffers became 5,915).
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
}

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

# Follows a scan net through buffers to the next scan input, or to the
# scan_out port. Returns the pin or port reached, the load on the first net
# that leads there, and the buffers passed on the way.
proc scan_next {net} {
  set found {}
  set pending {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pending [list $iterm $iterm {}]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $net [list port $bterm] {}]
    }
  }
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] iterm first passed
    set pending [lrange $pending 1 end]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list pin $iterm [$iterm getNet] [list pin $first] $passed]
      continue
    }
    if {![regexp {^(BUF|HB)} $master] || [string match clk* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set passed [concat $passed [list $inst]]
    foreach bterm [$output getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $output [list pin $first] $passed]
      }
    }
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        lappend pending [list $load $first $passed]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan path from [$net getName] reaches [llength $found] scan inputs or ports"
  }
  lindex $found 0
}

# The chains that start at the top's scan_in ports, flop by flop: the net
# ahead of the first flop, the flops, the load that leads to scan_out, and
# the buffers between flops that carry nothing but the chain
proc read_chain {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  lassign [scan_next $net] kind iterm head_net
  set flops {}
  set hop_buffers {}
  while {$kind eq "pin"} {
    set flop [$iterm getInst]
    lappend flops $flop
    lassign [scan_next [[$flop findITerm QN] getNet]] kind iterm - tail passed
    # Downstream buffers first, so that each goes before the one feeding it
    lappend hop_buffers {*}[lreverse $passed]
  }
  dict create head $head_net flops $flops tail $tail buffers $hop_buffers
}

# Flops of one clock leaf are kept together, leaves from south to north by
# their centre, and each leaf's flops walked in bands as at placement. Run
# T5 found about 3,000 scan hops with only 6 to 8 ps of hold at zero skew,
# and a hop between leaves also carries the derate of the split branches.
# Leaves taken in order of arrival instead left hops of up to a strip's
# length, and 1,169 shift paths short by up to 349 ps at the tree.
proc leaf_order {flops} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set y 0
    foreach flop $members {
      incr y [lindex [$flop getLocation] 1]
    }
    lappend keyed [list [expr {$y / [llength $members]}] $leaf $members]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend result {*}[order_strip [lindex $item 2]]
  }
  return $result
}

proc connect_load {load net} {
  lassign $load kind object
  $object disconnect
  $object connect $net
}

# The chains of each clock are stitched again by clock leaf after the tree.
# Chain count and lengths stay as stitched at placement, and each chain
# keeps its ports.
proc reorder_scan_chains {report_file} {
  set block [ord::get_db_block]
  set plan {clk {32 33 34 35 36 37 38 39 40 41 42 43} clk_reg {44} tck {45}}
  set report [open $report_file w]
  puts $report [format "%-8s %-10s %8s %8s %8s" chain clock flops leaves hops_out]
  set summary {}
  dict for {clock bits} $plan {
    set chains {}
    set pool {}
    foreach bit $bits {
      set chain [read_chain $bit]
      lappend chains $chain
      lappend pool {*}[dict get $chain flops]
    }
    # Leaves by their centre from west to east, cut into the chains'
    # lengths
    set leaves [dict create]
    foreach flop $pool {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set keyed {}
    dict for {leaf members} $leaves {
      set x 0
      foreach flop $members {
        incr x [lindex [$flop getLocation] 0]
      }
      lappend keyed [list [expr {$x / [llength $members]}] $leaf $members]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
      lappend sorted {*}[order_strip [lindex $item 2]]
    }
    # Every scan input of the clock's chains is taken off before any chain
    # is joined again, since flops move between chains. Run T11 took them
    # off chain by chain and left 1,615 scan inputs undriven.
    foreach flop $pool {
      [$flop findITerm SI] disconnect
    }

    set start 0
    set index 0
    foreach bit $bits chain $chains {
      set length [llength [dict get $chain flops]]
      set members [lrange $sorted $start [expr {$start + $length - 1}]]
      incr start $length
      set order [arrange_chain [leaf_order $members]]
      set previous [dict get $chain head]
      foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
      }
      connect_load [dict get $chain tail] $previous

      set hops 0
      for {set i 1} {$i < [llength $order]} {incr i} {
        if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]} {
          incr hops
        }
      }
      set leaf_count [llength [lsort -unique [lmap flop $order {[[$flop findITerm CLK] getNet] getName}]]]
      puts $report [format "%-8s %-10s %8d %8d %8d" $bit $clock [llength $order] $leaf_count $hops]
      lappend summary [list $bit $clock [llength $order] [lindex $order 0] [lindex $order end]]

      # Buffers that carried only the old order go
      foreach buffer [dict get $chain buffers] {
        set output [[$buffer findITerm Y] getNet]
        set loads 0
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0 && [llength [$output getBTerms]] == 0} {
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
        }
      }
      incr index
    }
  }
  close $report
  check_scan_inputs
  return $summary
}

# Every scan flop's input must be driven once the chains are joined
proc check_scan_inputs {} {
  set undriven 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL" || ([$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0)} {
        incr undriven
      }
    }
  }
  if {$undriven > 0} {
    error "scan order: $undriven scan inputs left undriven"
  }
}

# The chain report that the scan shift check reads, with the partitions'
# one-flop ends as stitched at placement
proc write_chain_report {file_name summary} {
  set stream [open $file_name]
  set kept {}
  while {[gets $stream line] >= 0} {
    if {[llength $line] >= 3 && [string is integer [lindex $line 0]] && [lindex $line 0] < 32} {
      lappend kept $line
    }
  }
  close $stream
  set stream [open $file_name w]
  puts $stream [format "%-8s %-10s %8s  %s" chain clock flops "first / last"]
  foreach line $kept {
    puts $stream $line
  }
  foreach entry $summary {
    lassign $entry bit clock count first last
    puts $stream [format "%-8s %-10s %8d  %s / %s" $bit $clock $count [$first getName] [$last getName]]
  }
  close $stream
}

# ----------------------------------------------------------------------------
# Pass-through branch
# ----------------------------------------------------------------------------

# Takes out clock buffers left without loads, up the tree
proc remove_idle_clock_buffers {nets} {
  set pending $nets
  set removed 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_port* [$inst getName]]} {
      continue
    }
    set upper [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    lappend pending $upper
  }
  return $removed
}

# The branch's mean arrival less the mean register's, at SS and at FF
proc branch_offsets {pins} {
  set all [dict get [::clock_arrival::all_corner_latencies] clk]
  set offsets {}
  foreach corner {slow fast} {
    set sum 0.0
    dict for {pin corners} $all {
      set sum [expr {$sum + [dict get $corners $corner]}]
    }
    set mean [expr {$sum / [dict size $all]}]
    set branch 0.0
    foreach pin $pins {
      set branch [expr {$branch + [dict get $all $pin $corner]}]
    }
    lappend offsets [expr {$branch / [llength $pins] - $mean}]
  }
  return $offsets
}

# Both pass-through stages hang on a branch of their own from the net where
# the register tree and the clock gates' tree part: one buffer for each
# group of sixteen, a root buffer over them and delay buffers ahead of it,
# until the branch's mean arrival at SS lies the lead before the mean
# register. Hung on the pin buffer's net (T15), the branch's root stood at
# the pass-through registers 355 um north of the pin and its wire loaded
# that net, so the balance, on estimates before the trunk rule, read the
# top's registers at 538.0 ps at SS; hung lower on the same placement (trial
# T24), at 471.6 ps. The branch needs over 200 ps of delay, so a later start
# costs it nothing. Sign-off holds registers on port paths within 5% of the
# period (44.5 ps) of the mean at every corner. The delay buffers are SLVT
# like the register tree's, since RVT ones left the branch 55 ps early at FF
# for 36 ps at SS, and the last one's cell is chosen to land nearest the
# lead with both corners within 36 ps.
proc build_passthru_branch {report} {
  set block [ord::get_db_block]
  set lead 30e-12
  set bound 36e-12
  set group_size 16

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match u_passthru.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set old_nets {}
  foreach flop $flops {
    set iterm [$flop findITerm CLK]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  # Nets are sorted by name. Handles sort by memory address, so the buffers
  # were taken out, and their database slots reused, in an order that
  # differed between two runs of this stage on the same placement
  set old_names [lsort -unique [lmap net $old_nets {$net getName}]]
  set removed [remove_idle_clock_buffers [lmap name $old_names {$block findNet $name}]]

  set tree_net [[register_tree_pin] getNet]
  set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set root [odb::dbInst_create $block $root_master clkbuf_passthru_root]
  set root_net [odb::dbNet_create $block clknet_passthru_root]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $tree_net
  [$root findITerm Y] connect $root_net

  set sorted [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]]
  set groups [expr {([llength $sorted] + $group_size - 1) / $group_size}]
  set leaves {}
  set sum_x 0
  set sum_y 0
  for {set g 0} {$g < $groups} {incr g} {
    set members [lrange $sorted [expr {$g * $group_size}] [expr {($g + 1) * $group_size - 1}]]
    set x 0
    set y 0
    foreach flop $members {
      lassign [pin_center [$flop findITerm CLK]] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $members]}]
      set y [expr {$y + $pin_y / [llength $members]}]
    }
    set leaf [odb::dbInst_create $block $leaf_master clkbuf_passthru_$g]
    lappend leaves $leaf
    $leaf setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
    $leaf setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_passthru_$g]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $net
    foreach flop $members {
      [$flop findITerm CLK] connect $net
    }
    set sum_x [expr {$sum_x + $x / $groups}]
    set sum_y [expr {$sum_y + $y / $groups}]
  }
  $root setLocation [expr {int($sum_x * 1000)}] [expr {int($sum_y * 1000)}]
  $root setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
  puts $report [format "pass-through branch: %d registers, %d leaf buffers, %d tree buffers taken out" \
    [llength $flops] $groups $removed]

  # Leaf cell
  # BUFx12 leaves of 16 registers took 0.58 mW of the branch's 0.68 mW at
  # the virus workload in T12, where the register tree's BUFx8 leaves drive
  # about 27 registers each. The smallest cell that keeps the registers'
  # clock slew within the tree's 50 ps target at SS is taken.
  set pins [lmap flop $flops {pin_of [$flop findITerm CLK]}]
  foreach cell {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} {
    foreach leaf $leaves {
      $leaf swapMaster [[ord::get_db] findMaster $cell]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set worst_slew 0
    foreach pin $pins {
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    puts $report [format "leaf buffers as %-20s worst register clock slew %5.1f ps at SS" $cell $worst_slew]
    if {$worst_slew <= 50} {
      break
    }
  }
  detailed_placement
  estimate_parasitics -placement

  set buffers {}
  for {set round 0} {$round < 40} {incr round} {
    lassign [branch_offsets $pins] slow fast
    puts $report [format "delay buffers %2d  pass-through registers %+6.1f ps at SS, %+6.1f ps at FF from the mean" \
      [llength $buffers] [expr {$slow * 1e12}] [expr {$fast * 1e12}]]
    flush $report
    if {$slow >= -$lead - 12e-12} {
      break
    }
    set name clkbuf_passthru_delay_[llength $buffers]_
    insert_buffer -load_pins [get_pins [$root getName]/A] -buffer_cell BUFx4_ASAP7_75t_SL \
      -location [pin_center [$root findITerm A]] -buffer_name $name \
      -net_name clknet_passthru_delay_[llength $buffers]_
    lappend buffers [[inserted_inst $name] getName]
    detailed_placement
    estimate_parasitics -placement
  }

  # The cell of the last delay buffer
  if {[llength $buffers] > 0} {
    set inst [$block findInst [lindex $buffers end]]
    set best_cell ""
    set best 1.0
    foreach cell {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      lassign [branch_offsets $pins] slow fast
      puts $report [format "last delay buffer as %-20s %+6.1f ps at SS, %+6.1f ps at FF" $cell \
        [expr {$slow * 1e12}] [expr {$fast * 1e12}]]
      # Within the bound at both corners first, then nearest the lead
      set score [expr {abs($slow + $lead)}]
      if {abs($slow) > $bound || abs($fast) > $bound} {
        set score [expr {0.5 + max(abs($slow), abs($fast))}]
      }
      if {$score < $best} {
        set best $score
        set best_cell $cell
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best_cell]
    detailed_placement
    estimate_parasitics -placement
    puts $report "last delay buffer kept as $best_cell"
  }
  puts "Pass-through branch: [llength $flops] registers, [llength $buffers] delay buffers"
}
