# ============================================================================
# cts.tcl
# Clock tree, hold and setup repair at both corners
# ============================================================================

source flow/common.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/corners.tcl

# The top ranks its port budgets' reference registers at SS, as sign-off
# does. The partition keeps the reading of its release.
if {$level eq "bsr_top"} {
  source flow/port_references.tcl
}

load_stage_corners $build_dir/3_place_final.odb
set block [ord::get_db_block]
set reports $build_dir/reports
set placed_cells [llength [$block getInsts]]

estimate_parasitics -placement

# ============================================================================
# Tree
# ============================================================================

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. Their clock pins come off the root net here and go
# onto the register tree once it is built.
set root_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
set partition_clock_pins {}
foreach iterm [$root_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "bsr_part"} {
    lappend partition_clock_pins $iterm
  } elseif {[$master isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm [concat $macro_clock_pins $partition_clock_pins] {
  $iterm disconnect
}
puts "Macro clock pins held back: [llength $macro_clock_pins]"
puts "Partition clock pins held back: [llength $partition_clock_pins]"

# Clock wires are estimated on M5 (set_flow_rc). The buffers are SLVT,
# because an LVT tree left the flops' mean insertion at about 263 ps, over
# the 250 ps budget. Dummy loads are left out, because with two corners
# loaded the tree builder finds no layout for the inverter that it picks
# (CTS-0118).
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Buffers that balance nothing
# ----------------------------------------------------------------------------

proc bypass_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# The builder gives the clock gates a tree of their own and puts a second
# root buffer beside the registers' root, which it alone drives. Its
# latency balance then delays some gates (delaybuf_*) to match. In run P9
# that buffer made every ungated register and SRAM 24.8 ps later at SS,
# while seven of the ten gates' register groups already arrived 10 to 25 ps
# earlier, and the delay buffer only offset it. Every buffer on the root
# net that drives a single buffer, and every delay buffer, is taken out at
# both levels, a round at a time, since taking one out can leave the next
# alone on the root net, and their loads go onto their input nets. At the
# top this also takes out two of the three repeaters that the builder's
# net repair put on the wire from the pin, and on T14's placement the
# latest gate group came 27 ps earlier (runs/release12.rst, section 4).
# The flow's own balance of the gate groups follows.
while {1} {
  set bypassed {}
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_port* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [[$load getInst] getMaster]
      }
    }
    if {[llength $loads] == 1 && [string match BUF* [[lindex $loads 0] getName]]} {
      lappend bypassed [$inst getName]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      lappend bypassed [$inst getName]
    }
  }
  if {[llength $bypassed] == 0} {
    break
  }
  foreach name [lsort -unique $bypassed] {
    puts "Tree buffer taken out: $name"
    bypass_buffer [$block findInst $name]
  }
}
set tree_cells [expr {[llength [$block getInsts]] - $placed_cells}]

# ----------------------------------------------------------------------------
# Port buffer
# ----------------------------------------------------------------------------

# The tree's roots sit at the middle of the sinks, over 50 um from the clk
# pin. A buffer at the pin keeps that wire off the port's driver, which
# otherwise costs about 50 ps of insertion at SS.
set clock_port [$block findBTerm clk]
lassign [box_center [$clock_port getBBox]] port_x port_y
insert_buffer -net clk -buffer_cell BUFx12_ASAP7_75t_SL \
  -location [list [expr {$port_x / 1e3}] [expr {$port_y / 1e3}]] \
  -buffer_name clkbuf_port -net_name clk_port
incr tree_cells

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Leaf nets of the ungated tree: reached from the root through buffers
# alone, with flop clock pins among their loads
set leaf_nets {}
set pending [list $root_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[string match SDFH* [$master getName]]} {
      incr flops
    }
  }
  if {$flops > 0} {
    lappend leaf_nets $net
  }
}
puts "Ungated leaf nets: [llength $leaf_nets]"

# A macro clock pin loads a leaf like fifty flops (25 fF). Each macro
# therefore gets a buffer of its own, beside it, on the net that drives the
# nearest leaf buffer, so that it is clocked with that leaf's flops.
set macro_count 0
# By name, since handles sort by address and numbered the buffers
# differently from run to run (P5 and its rebuild P6)
foreach name [lsort -unique [lmap iterm $macro_clock_pins {[$iterm getInst] getName}]] {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm $macro_clock_pins {
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
    }
  }
  lassign [box_center [[lindex $pins 0] getBBox]] pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach net $leaf_nets {
    lassign [box_center [[[$net getFirstOutput] getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set branch ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set branch [$iterm getNet]
    }
  }
  set load_pins {}
  foreach iterm $pins {
    $iterm connect $branch
    lappend load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  # The buffer stands past the halo and the first M5 strap of each rail.
  # The rows beside a macro are fed along up to 2.7 um of the 18 nm rails
  # from there, and a macro clock buffer at a row's end had the partition's
  # worst drop in run P4 (3.1 mV).
  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {$pin_x / 1e3 - 5.5}]
  } else {
    set buffer_x [expr {$pin_x / 1e3 + 5.5}]
  }
  # The resizer takes the net from a single load pin and warns if it is named
  set net_option {}
  if {[llength $load_pins] > 1} {
    set net_option [list -net [$branch getName]]
  }
  insert_buffer {*}$net_option -load_pins $load_pins \
    -buffer_cell BUFx12_ASAP7_75t_SL \
    -location [list $buffer_x [expr {$pin_y / 1e3}]] \
    -buffer_name clkbuf_macro_$macro_count -net_name clknet_macro_$macro_count
  incr macro_count
  incr tree_cells
  puts [format "%-44s from %-28s %6.1f um" [$inst getName] [$branch getName] \
    [expr {$best_distance / 1e3}]]
}

# The top's partitions get a branch of their own
if {[llength $partition_clock_pins] > 0} {
  source flow/cts_top.tcl
  connect_partition_clocks $partition_clock_pins
}

detailed_placement
estimate_parasitics -placement

# ============================================================================
# Propagated clocks
# ============================================================================

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file

# The top's registers are balanced against the partitions' insertion
if {[llength $partition_clock_pins] > 0} {
  balance_partition_clocks $reports/4_cts_balance.txt
  set chains [reorder_scan_chains $reports/4_cts_scan.txt]
  write_chain_report $reports/scan_chains.txt $chains
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

proc spread_line {label corner times} {
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  format "%-8s %-5s %6d %8.1f %8.1f %8.1f %8.1f" $label $corner $count \
    [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] \
    [expr {($high - $low) * 1e12}]
}

# Latency midway between early and late, as the port budgets take it. The
# top's timer is narrowed to SS for its port budgets (flow/port_references.tcl),
# so its report reads both corners past that.
proc report_insertion {macro_pins} {
  set text [format "%-8s %-5s %6s %8s %8s %8s %8s" sinks corner count mean min max spread]
  if {[info procs ::clock_arrival::at_vertex_all_corners] ne ""} {
    set latencies [::clock_arrival::all_corner_latencies]
    set at_vertex ::clock_arrival::at_vertex_all_corners
  } else {
    set latencies [::clock_arrival::latencies]
    set at_vertex ::clock_arrival::at_vertex
  }
  set flop_times [dict create]
  dict for {pin corners} [dict get $latencies clk] {
    dict for {corner time} $corners {
      dict lappend flop_times $corner $time
    }
  }
  set macro_times [dict create]
  foreach iterm $macro_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set vertex [lindex [$pin vertices] 0]
    dict for {corner time} [dict get [$at_vertex $vertex rise] clk] {
      dict lappend macro_times $corner $time
    }
  }
  foreach corner {slow fast} {
    append text "\n" [spread_line flops $corner [dict get $flop_times $corner]]
    append text "\n" [spread_line macros $corner [dict get $macro_times $corner]]
  }
  return $text
}

set clock_report [open $reports/4_cts_clock.txt w]
set insertion [report_insertion $macro_clock_pins]
puts $insertion
puts $clock_report "Insertion delay before repair (ps)\n$insertion"
puts $clock_report "Buffers added by the tree builder: $tree_cells"
close $clock_report

if {$level eq "bsr_top"} {
  write_db $scratch_dir/4_cts_unrepaired.odb
}
set timing_before [report_corner_slack "before repair"]
puts $timing_before

# ============================================================================
# Timing repair
# ============================================================================

# Margin for the wires that global routing adds (the trial lost 38 ps)
repair_timing -setup -setup_margin 15 -repair_tns 100
set setup_cells [expr {[llength [$block getInsts]] - $placed_cells - $tree_cells}]

# Ten picoseconds of hold margin at both corners in the partition, because
# the block's hold reads a few picoseconds worse in the top's flat timing
# than alone. The top's margins follow each capture class's worst loss from
# this stage to extraction in release 1.1's build (T14, runs/release12.rst,
# section 2): 8 ps where the capture register is ungated (7.8), 15 on the
# pass-through branch (14.9), 13 at the SRAMs (11.7) and 15 at the
# partitions' pins (kept from T9). Behind a clock gate the worst loss was
# 17.0 ps, but with an 18 ps margin there 3,490 of the 3,885 endpoints
# under their margins on T15's unrepaired tree were gated, and its hold
# cells rose from T14's 1,850 to 3,524; 1,096 lie under 13 ps. The gated
# group's losses had a p99 of 11.1 ps and 16 of 5,653 endpoints lost more
# than 13 ps, and global route repairs them again with 15 ps, which covers
# that stage's worst gated loss to extraction (14.0 ps), so the tree stage
# keeps 13 ps behind a gate (runs/release12.rst, section 6). The hold repair
# keeps 10 ps of setup, since in T8 it took setup from +19.9 to +2.5 ps at
# global route.
if {$level eq "bsr_top"} {
  source flow/hold_margins.tcl
  puts [set_class_hold_margins {gated 5 passthru 7 sram 5 partition 7}]
  repair_timing -hold -hold_margin 8 -setup_margin 10 -max_buffer_percent 40
  clear_class_hold_margins
} else {
  repair_timing -hold -hold_margin 10
}
set hold_cells [expr {[llength [$block getInsts]] - $placed_cells - $tree_cells - $setup_cells}]

detailed_placement
if {$level eq "bsr_top"} {
  # In this session the top's mirroring flipped 21,111 cells in one run and
  # 21,112 in another at the same thread count (T8 and T10), since the
  # placer's cells are ordered by address. From a database read afresh it
  # repeats, so it runs in a session of its own on one thread and its
  # flips are applied here.
  write_db $scratch_dir/4_cts_unmirrored.odb
  exec env MIRROR_ODB=$scratch_dir/4_cts_unmirrored.odb MIRROR_OUT=$scratch_dir/4_cts_mirrored.txt \
    openroad -no_init -no_splash -exit -threads 1 flow/mirror.tcl >@ stdout 2>@ stderr
  set stream [open $scratch_dir/4_cts_mirrored.txt]
  set mirrored 0
  while {[gets $stream line] >= 0} {
    lassign $line name orient x y
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    incr mirrored
  }
  close $stream
  puts "Mirrored in a session of its own: $mirrored"
} else {
  optimize_mirroring
}
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set timing_after [report_corner_slack "after repair"]
puts $timing_after

set timing_report $reports/4_cts_timing.txt
set summary [open $timing_report w]
puts $summary $timing_before
puts $summary $timing_after
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 \
  -fields {fanout cap slew input_pin} -digits 1 >> $timing_report
report_checks -path_delay min -scenes fast -group_path_count 5 \
  -fields {fanout cap slew input_pin} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

set clock_report [open $reports/4_cts_clock.txt a]
set insertion [report_insertion $macro_clock_pins]
puts $insertion
puts $clock_report "\nInsertion delay after repair (ps)\n$insertion"
puts $clock_report "Cells added by setup repair: $setup_cells"
puts $clock_report "Cells added by hold repair: $hold_cells"
puts $clock_report "Cells added in all: [expr {[llength [$block getInsts]] - $placed_cells}]"
close $clock_report
report_clock_skew -setup -scenes slow -digits 1 >> $reports/4_cts_clock.txt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/4_cts_clock.txt
report_cts -out_file $reports/4_cts_tree.txt

set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
set cell_count "Placed cells $cells, taps included"
puts $cell_count
set vt_share [report_vt_share]
puts $vt_share
set area_report [open $reports/4_cts_area.txt w]
puts $area_report $cell_count
puts $area_report $vt_share
close $area_report

finish_stage $build_dir/4_cts.odb
