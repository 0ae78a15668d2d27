# ============================================================================
# cts_top.tcl
# Partition clock branch and insertion balance at the top
# ============================================================================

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

# The tree builder puts the clock gates on a tree of their own, and the
# gated registers could come well after the free ones. Below the first net
# where the tree splits, the earliest branch gets buffers ahead of it until
# it is within 16 ps of the others.
proc balance_gated_clocks {report} {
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
  puts "Clock tree splits at [$net getName] into [llength $branches] branches"
  set buffers 0
  set previous ""
  while {1} {
    set times [flop_latencies slow]
    set means {}
    set counts {}
    foreach branch $branches {
      lappend means [branch_latency [lindex $branch 1] $times]
      lappend counts [llength [lindex $branch 1]]
    }
    set early 0
    for {set i 1} {$i < [llength $means]} {incr i} {
      if {[lindex $means $i] < [lindex $means $early]} {
        set early $i
      }
    }
    set others 0.0
    set other_count 0
    foreach mean $means count $counts index [lsearch -all $means *] {
      if {$index != $early} {
        set others [expr {$others + $mean * $count}]
        incr other_count $count
      }
    }
    set others [expr {$others / $other_count}]
    set difference [expr {$others - [lindex $means $early]}]
    puts $report [format "branch buffers %2d  early branch %6d flops %6.1f ps  others %6d flops %6.1f ps" \
      $buffers [lindex $counts $early] [expr {[lindex $means $early] * 1e12}] $other_count [expr {$others * 1e12}]]
    flush $report
    # A buffer moves a branch by about 32 ps at SS, so the balance stops
    # within half of that
    if {$difference < 16e-12 || $buffers >= 16} {
      break
    }
    set pin [lindex $branches $early 0]
    set name clkbuf_branch_${buffers}_
    insert_buffer -net [$net getName] \
      -load_pins [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] \
      -buffer_cell BUFx4_ASAP7_75t_R -buffer_name $name -net_name clknet_branch_${buffers}_
    set buffer [inserted_inst $name]
    lset branches $early 0 [$buffer findITerm A]
    incr buffers
    detailed_placement
    estimate_parasitics -placement
  }
  puts "Delay buffers between the branches: $buffers"

  # The earliest registers, for the record
  set times [flop_latencies slow]
  set ranked [lsort -real -stride 2 -index 1 $times]
  foreach {name time} [lrange $ranked 0 39] {
    puts $report [format "early register %6.1f ps  %s" [expr {$time * 1e12}] $name]
  }
  flush $report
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
  balance_gated_clocks $report
  set insertion [partition_insertion]
  set port_net [output_net [inserted_inst clkbuf_port]]
  set partition_buffer [inserted_inst clkbuf_partitions]
  set root_pins {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $partition_buffer} {
      lappend root_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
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
        -buffer_cell BUFx4_ASAP7_75t_R -buffer_name $name -net_name clknet_delay_${buffers}_
      set root_pins [get_pins [[inserted_inst $name] getName]/A]
      set last_buffer [[inserted_inst $name] getName]
    } else {
      insert_buffer -net [$port_net getName] -load_pins $partition_pins \
        -buffer_cell BUFx4_ASAP7_75t_R -buffer_name $name -net_name clknet_delay_${buffers}_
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

  # The port budgets' reference registers are chosen again
  read_sdc $::sdc_file
}
