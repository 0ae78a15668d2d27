# ============================================================================
# scan_stitch.tcl
# Scan chains by clock domain and location
# ============================================================================

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Chains of each clock root, as bits of scan_in and scan_out
if {$level eq "bsr_part"} {
  set chain_plan {clk {0 1 2 3 4 5 6 7}}
} else {
  set chain_plan {clk {32 33 34 35 36 37 38 39 40 41 42 43} clk_reg {44} tck {45}}
}
set chain_limit 1000

# ----------------------------------------------------------------------------
# Clock root of every scan flop
# ----------------------------------------------------------------------------

source flow/clock_root.tcl

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_plan $root]} {
    error "scan flop [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend domains $root $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

source flow/scan_order.tcl

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] $bterm
}

proc port_net {bterm} {
  global block
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set report [open $build_dir/reports/scan_chains.txt w]
puts $report [format "%-8s %-10s %8s  %s" chain clock flops "first / last"]

# ----------------------------------------------------------------------------
# Partition chains end on a top flop
# ----------------------------------------------------------------------------

# Chains 0 to 31 run through the partitions, whose scan_out pins reach the
# top's ports through up to 190 ps of wire after a 570 ps clock-to-output arc
# (run T1: scan_out[26] 53 ps short of its 40% budget in func). Each such
# chain therefore ends on the top's own clk flop nearest its scan_out port,
# which the report lists as a one-flop line under the chain's number.
proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {$level eq "bsr_top"} {
  set pool {}
  foreach inst [dict get $domains clk] {
    if {[string match SDFH* [[$inst getMaster] getName]] \
        && ![string match *stage1* [$inst getName]]} {
      lappend pool $inst
    }
  }
  set taken [dict create]
  for {set bit 0} {$bit < 32} {incr bit} {
    set out_port [dict get $ports "scan_out\[$bit\]"]
    lassign [port_centre $out_port] port_x port_y
    set best ""
    set best_distance 0
    foreach inst $pool {
      if {[dict exists $taken $inst]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no top flop left to end chain $bit"
    }
    dict set taken $best 1
    set chain_net [$out_port getNet]
    if {$chain_net eq "NULL"} {
      error "scan_out\[$bit\] is not driven by its partition"
    }
    $out_port disconnect
    # The net keeps no port's name, or Verilog reads it as the port bit
    $chain_net rename "scan_out_${bit}__chain"
    [$best findITerm SI] connect $chain_net
    $out_port connect [output_net $best]
    puts $report [format "%-8s %-10s %8d  %s / %s" $bit clk 1 \
      [$best getName] [$best getName]]
  }
  set rest {}
  foreach inst [dict get $domains clk] {
    if {![dict exists $taken $inst]} {
      lappend rest $inst
    }
  }
  dict set domains clk $rest
}

dict for {root bits} $chain_plan {
  if {![dict exists $domains $root]} {
    error "no scan flops on $root"
  }
  set flops [dict get $domains $root]
  set count [llength $bits]
  set sorted [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]

  for {set c 0} {$c < $count} {incr c} {
    set first [expr {$c * [llength $sorted] / $count}]
    set last  [expr {($c + 1) * [llength $sorted] / $count - 1}]
    set chain [arrange_chain [order_strip [lrange $sorted $first $last]]]
    # Over the limit the chain is still stitched, so that placement goes on,
    # and the report and log say so
    if {[llength $chain] > $chain_limit} {
      puts "WARNING: chain [lindex $bits $c] on $root holds [llength $chain] flops, over $chain_limit"
    }

    set bit [lindex $bits $c]
    set previous [port_net [dict get $ports "scan_in\[$bit\]"]]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    # Two buffers ahead of the first flop: the scan input's hold at FF moved
    # by about 25 ps from global route to extraction, more than the repair
    # margin, on the short path from the port
    set lead [lindex $chain 0]
    for {set stage 0} {$stage < 2} {incr stage} {
      insert_buffer -load_pins [get_pins [$lead getName]/SI] \
        -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_lead_${bit}_${stage}_
    }

    # The RTL ties scan_out low until the chain is stitched
    set out_port [dict get $ports "scan_out\[$bit\]"]
    set tie_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 \
        && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }

    puts $report [format "%-8s %-10s %8d  %s / %s" $bit $root [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}
close $report
puts "Scan chains stitched: [dict size $chain_plan] clock roots"

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The resizer strings one buffer after another on a net of several
# thousand sinks (33 stages, 1.4 ns, on the first placement), so the enable
# gets a balanced two-level tree by location instead: about 20 sinks a leaf
# buffer and 12 leaves a branch buffer, each at the centre of its loads.
proc cluster {items size} {
  set count [llength $items]
  set columns [expr {max(1, int(round(sqrt(double($count) / $size))))}]
  set by_x [lsort -integer -index 1 $items]
  set groups {}
  for {set c 0} {$c < $columns} {incr c} {
    set column [lrange $by_x [expr {$c * $count / $columns}] [expr {($c + 1) * $count / $columns - 1}]]
    set by_y [lsort -integer -index 2 $column]
    set pieces [expr {max(1, int(round(double([llength $by_y]) / $size)))}]
    for {set p 0} {$p < $pieces} {incr p} {
      lappend groups [lrange $by_y [expr {$p * [llength $by_y] / $pieces}] \
        [expr {($p + 1) * [llength $by_y] / $pieces - 1}]]
    }
  }
  return $groups
}

proc iterm_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $iterm $x $y]
}

proc drive_group {group master name} {
  global block
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  foreach item $group {
    [lindex $item 0] connect $net
  }
  return [list [$buffer findITerm A] $x $y]
}

unset_dont_touch [get_nets scan_en]
set leaf_master   [$db findMaster BUFx4f_ASAP7_75t_R]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_R]
set sinks {}
foreach iterm [$scan_enable getITerms] {
  lappend sinks [iterm_location $iterm]
}

set leaves {}
set index 0
foreach group [cluster $sinks 20] {
  lappend leaves [drive_group $group $leaf_master scan_enable_leaf_$index]
  incr index
}
# Branch levels of 12 until at most 12 buffers hang on the port
set nodes $leaves
set tier 0
while {[llength $nodes] > 12} {
  set prefix [expr {$tier == 0 ? "scan_enable_branch" : "scan_enable_trunk${tier}"}]
  set index 0
  set parents {}
  foreach group [cluster $nodes 12] {
    lappend parents [drive_group $group $branch_master ${prefix}_$index]
    incr index
  }
  set nodes $parents
  incr tier
}
foreach node $nodes {
  [lindex $node 0] connect $scan_enable
}
puts "Scan enable tree: [llength $sinks] sinks, [llength $leaves] leaves, $tier branch levels, [llength $nodes] on the port"
