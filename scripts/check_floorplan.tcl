# ============================================================================
# check_floorplan.tcl
# Floorplan, pin, macro and scan targets on a placed database
# ============================================================================
# openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_LEVEL
# (bsr_part or bsr_top) and CHECK_ODB set.

set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc stop {detail} {
  puts "FAIL  input                  $detail"
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}

foreach name {CHECK_LEVEL CHECK_ODB} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set level    $::env(CHECK_LEVEL)
set odb_file $::env(CHECK_ODB)
if {$level ni {bsr_part bsr_top}} {
  stop "unknown level $level"
}
if {![file isfile $odb_file]} {
  stop "no database $odb_file"
}
if {[catch {read_db $odb_file} message]} {
  stop "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb_file holds no block"
}
set units [$block getDbUnitsPerMicron]

# ============================================================================
# Targets
# ============================================================================

# Utilization is standard cells with taps plus macros over the core. The
# flow sizes the core for 53% after repair and the clock tree, which add up
# to 15% of the logic area, so a placed database may read up to 5 points
# below the target. Above 55% the core has less room than planned.
set utilization_target 53.0
set utilization_low    48.0
set utilization_high   55.0

set chain_limit   1000
set channel_limit 10.0

if {$level eq "bsr_part"} {
  set chain_ports      {0 1 2 3 4 5 6 7}
  set top_signal_layer M6
  set top_supply_layer M6
} else {
  set chain_ports      {32 33 34 35 36 37 38 39 40 41 42 43 44 45}
  set top_signal_layer M7
  set top_supply_layer M9
}

# The halo comes from the flow's own layout script
set halo_source flow/$level/layout.tcl
set macro_halo ""
if {[file isfile $halo_source]} {
  set stream [open $halo_source]
  regexp -line {^\s*set\s+macro_halo\s+([0-9.]+)} [read $stream] -> macro_halo
  close $stream
}

# ============================================================================
# Helpers
# ============================================================================

proc microns {value} {
  global units
  return [expr {double($value) / $units}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box amount} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

proc centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc summary {items} {
  if {[llength $items] <= 4} {
    return [join $items ", "]
  }
  return "[join [lrange $items 0 3] {, }] and [expr {[llength $items] - 4}] more"
}

# Port bits in index order, with their pin centres
proc port_pins {pattern} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    lappend found [list [$bterm getName] [centre [box_list $box]] [$bterm getFirstPinPlacementStatus]]
  }
  return [lsort -dictionary -index 0 $found]
}

# The die edge that a pin lies on
proc edge_of {point} {
  global die
  lassign $point x y
  lassign $die x0 y0 x1 y1
  set distances [list [expr {$x - $x0}] west [expr {$x1 - $x}] east [expr {$y - $y0}] south [expr {$y1 - $y}] north]
  set best ""
  set nearest ""
  foreach {distance edge} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set best $edge
    }
  }
  return $best
}

proc check_side {name patterns side} {
  set wrong {}
  set count 0
  foreach pattern $patterns {
    foreach pin [port_pins $pattern] {
      lassign $pin port point status
      incr count
      if {$status eq "NONE" || [edge_of $point] ne $side} {
        lappend wrong $port
      }
    }
  }
  if {$count == 0} {
    result $name 0 "no port matches [join $patterns { }]"
  } else {
    result $name [expr {[llength $wrong] == 0}] \
      [expr {[llength $wrong] ? "not on the $side edge: [summary $wrong]" : "$count pins on the $side edge"}]
  }
}

# Cells that scan chains and clocks pass through unchanged in sense or order
proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The scan flop, scan output or partition scan input that a net reaches
# next, through buffers and inverters
proc chain_next {net} {
  set targets {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend targets [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend targets [list flop $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend targets [list block "[$inst getName]/$pin"]
      } elseif {[is_buffer [$master getName]] && [$iterm isInputSignal]} {
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $targets
}

# ============================================================================
# Outline and utilization
# ============================================================================

set die  [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $core cx0 cy0 cx1 cy1
set core_area [expr {[microns [expr {$cx1 - $cx0}]] * [microns [expr {$cy1 - $cy0}]]}]
result outline [expr {$core_area > 0}] \
  [format "core %.2f x %.2f um" [microns [expr {$cx1 - $cx0}]] [microns [expr {$cy1 - $cy0}]]]

set cell_area  0.0
set macro_area 0.0
set macros     {}
set unplaced   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match *FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
result placed [expr {[llength $unplaced] == 0}] \
  [expr {[llength $unplaced] ? "not placed: [summary $unplaced]" : "every instance is placed"}]

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "bsr_part"} {
  result utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.1f%% (target %.0f%%, placed %.0f%% to %.0f%%)" $utilization $utilization_target $utilization_low $utilization_high]
} else {
  puts [format "INFO  %-22s %.1f%%" utilization $utilization]
}

# ============================================================================
# Macros
# ============================================================================

if {$macro_halo eq ""} {
  result macro_halo 0 "no macro_halo setting in $halo_source"
  set macro_halo 0.0
}
set halo [expr {round($macro_halo * $units)}]

set outside {}
set overlaps {}
foreach inst $macros {
  set box [box_list [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    lappend outside [$inst getName]
  }
  foreach other $macros {
    if {[string compare [$other getName] [$inst getName]] > 0 && [overlap $box [box_list [$other getBBox]]]} {
      lappend overlaps "[$inst getName] [$other getName]"
    }
  }
}
result macro_inside [expr {[llength $macros] > 0 && [llength $outside] == 0}] \
  [expr {[llength $outside] ? "outside the core: [summary $outside]" : "[llength $macros] macros inside the core"}]
result macro_overlap [expr {[llength $overlaps] == 0}] \
  [expr {[llength $overlaps] ? "overlapping: [summary $overlaps]" : "no two macros overlap"}]

# Keep-out: no standard cell within the halo of a macro
set keepouts {}
foreach inst $macros {
  lappend keepouts [list [$inst getName] [grow [box_list [$inst getBBox]] [expr {$halo - 1}]]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [box_list [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlap $box [lindex $keepout 1]]} {
      lappend intruders "[$inst getName] at [lindex $keepout 0]"
      break
    }
  }
}
result macro_keepout [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "cells inside a ${macro_halo} um halo: [summary $intruders]" : "no cell within ${macro_halo} um of a macro"}]

# ============================================================================
# Macro orientation
# ============================================================================

# The side of a macro that its signal pins lie on, from their placed shapes
proc pin_side {inst} {
  set box [box_list [$inst getBBox]]
  lassign [centre $box] mx my
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[catch {set pin [box_list [$iterm getBBox]]}]} {
      continue
    }
    set sum [expr {$sum + [lindex [centre $pin] 0] - $mx}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count < 0 ? "west" : "east"}]
}

if {$level eq "bsr_part"} {
  set transpose {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend transpose $inst
    }
  }
  if {[llength $transpose] != 8} {
    result macro_orientation 0 "[llength $transpose] transpose macros, 8 expected"
  } else {
    # The channel lies between the west and the east stack
    set edges {}
    foreach inst $transpose {
      lappend edges [box_list [$inst getBBox]]
    }
    set lefts  [lsort -integer [lmap box $edges {lindex $box 0}]]
    set rights [lsort -integer [lmap box $edges {lindex $box 2}]]
    set channel_x [expr {([lindex $rights 3] + [lindex $lefts 4]) / 2.0}]
    set channel_width [microns [expr {[lindex $lefts 4] - [lindex $rights 3]}]]
    set wrong {}
    foreach inst $transpose {
      set x [lindex [centre [box_list [$inst getBBox]]] 0]
      set wanted [expr {$x < $channel_x ? "east" : "west"}]
      if {[pin_side $inst] ne $wanted} {
        lappend wrong "[$inst getName] ([$inst getOrient])"
      }
    }
    result macro_orientation [expr {[llength $wrong] == 0}] \
      [expr {[llength $wrong] ? "pins not facing the channel: [summary $wrong]" : [format "8 transpose macros face a %.2f um channel" $channel_width]}]
    result channel_width [expr {$channel_width >= 14.0}] [format "%.2f um between the stacks (at least 14)" $channel_width]
  }
} else {
  # Partition 0 north-west, 1 south-west, 2 north-east, 3 south-east
  set plan {u_part0 {R0 west north} u_part1 {MX west south} u_part2 {MY east north} u_part3 {R180 east south}}
  lassign [centre $die] die_x die_y
  set wrong {}
  set boxes {}
  foreach {name wanted} $plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong "$name missing"
      continue
    }
    lassign $wanted orientation column row
    set box [box_list [$inst getBBox]]
    dict set boxes $name $box
    lassign [centre $box] x y
    set side [expr {$x < $die_x ? "west" : "east"}]
    set half [expr {$y < $die_y ? "south" : "north"}]
    if {[$inst getOrient] ne $orientation || $side ne $column || $half ne $row} {
      lappend wrong "$name [$inst getOrient] $half-$side"
    }
  }
  result macro_orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "not as planned: [summary $wrong]" : "partitions R0 NW, MX SW, MY NE, R180 SE"}]

  # The middle channel between the partitions of each column
  if {[dict size $boxes] == 4} {
    set gaps {}
    foreach {north south} {u_part0 u_part1 u_part2 u_part3} {
      lappend gaps [microns [expr {[lindex [dict get $boxes $north] 1] - [lindex [dict get $boxes $south] 3]}]]
    }
    set widest [tcl::mathfunc::max {*}$gaps]
    result channel_width [expr {$widest <= $channel_limit && [tcl::mathfunc::min {*}$gaps] >= 0}] \
      [format "middle channels %s um (at most %.0f)" [join [lmap gap $gaps {format %.2f $gap}] " and "] $channel_limit]
  }
}

# ============================================================================
# Pin sides
# ============================================================================

if {$level eq "bsr_part"} {
  check_side pins_pixels  {pix_*}                      west
  check_side pins_results {res_*}                      east
  check_side pins_test    {mbist_* scan_* test_mode}   east
  check_side pins_clock   {clk rst_n}                  east

  # Clock pin at the middle of the east edge, within 2 um
  set clock [lindex [port_pins clk] 0]
  lassign $die x0 y0 x1 y1
  set offset [expr {abs([lindex $clock 1 1] - ($y0 + $y1) / 2.0)}]
  result pins_clock_middle [expr {[microns $offset] <= 2.0}] \
    [format "clk %.2f um from the middle of the east edge" [microns $offset]]
} else {
  check_side pins_reference {ref_*}                               south
  check_side pins_captured  {cap_*}                               south
  check_side pins_defects   {dfct_*}                              north
  check_side pins_register  {reg_* clk_reg rst_reg_n}             west
  check_side pins_test      {tck trst_n tms tdi tdo test_mode scan_*} west
  check_side pins_clock     {clk}                                 south
  check_side pins_pass_in   {pt_in*}                              south
  check_side pins_pass_out  {pt_out*}                             north

  # Pass-through bits in index order from west to east on both edges
  foreach bus {pt_in pt_out} {
    set bits [lsort -dictionary -index 0 [port_pins "${bus}\\\[*"]]
    set order {}
    foreach bit $bits {
      regexp {\[(\d+)\]} [lindex $bit 0] -> index
      lappend order [list $index [lindex $bit 1 0]]
    }
    set order [lsort -integer -index 0 $order]
    set unordered {}
    for {set i 1} {$i < [llength $order]} {incr i} {
      if {[lindex $order $i 1] <= [lindex $order [expr {$i - 1}] 1]} {
        lappend unordered "$bus\[[lindex $order $i 0]\]"
      }
    }
    result pins_${bus}_order [expr {[llength $order] == 256 && [llength $unordered] == 0}] \
      [expr {[llength $unordered] ? "out of bit order: [summary $unordered]" : "[llength $order] bits in order west to east"}]
  }
}

# ============================================================================
# Scan chains
# ============================================================================

# Spare flip-flops stay off the chains, with their inputs tied
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}

# A chain starts at scan_in[i] and ends at scan_out[i]
set stitched 0
set chains {}
foreach index $chain_ports {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    result chain_$index 0 "no port scan_in\[$index\]"
    continue
  }
  set flops {}
  set ending ""
  set net [$port getNet]
  while {$net ne "NULL"} {
    set targets [chain_next $net]
    if {[llength $targets] != 1} {
      set ending [expr {[llength $targets] ? "forks" : "open"}]
      break
    }
    lassign [lindex $targets 0] kind target
    if {$kind eq "port"} {
      set ending $target
      break
    }
    if {$kind eq "block"} {
      set ending "into $target"
      break
    }
    if {[lsearch -exact $flops $target] >= 0 || [llength $flops] > 100000} {
      set ending "loop"
      break
    }
    lappend flops $target
    set net [[$target findITerm QN] getNet]
  }
  if {[llength $flops]} {
    incr stitched
  }
  lappend chains [list $index $flops $ending]
}

if {$scan_flops == 0} {
  result scan_flops 0 "no scan flop in the database"
} elseif {$stitched == 0} {
  puts [format "SKIP  %-22s %s" scan_chains "$scan_flops scan flops, chains not stitched yet"]
} else {
  result chain_count [expr {$stitched == [llength $chain_ports]}] \
    "$stitched of [llength $chain_ports] chains stitched"
  set on_chains 0
  foreach chain $chains {
    lassign $chain index flops ending
    incr on_chains [llength $flops]
    set problems {}
    if {$ending ne "scan_out\[$index\]"} {
      lappend problems "ends at $ending, not scan_out\[$index\]"
    }
    if {[llength $flops] > $chain_limit} {
      lappend problems "[llength $flops] flops (at most $chain_limit)"
    }
    set domains [lsort -unique [lmap flop $flops {clock_root [$flop findITerm CLK]}]]
    if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
      lappend problems "clocks {$domains}"
    }
    set last [lindex $flops end]
    if {$last ne "" && [regexp {sync[^/]*\.stage1} [$last getName]]} {
      lappend problems "ends on synchronizer first stage [$last getName]"
    }
    result chain_$index [expr {[llength $problems] == 0}] \
      [expr {[llength $problems] ? [join $problems "; "] : "[llength $flops] flops on [lindex $domains 0]"}]
  }
  result chain_coverage [expr {$on_chains == $scan_flops}] \
    "$on_chains of $scan_flops scan flops on the chains, $spare_flops spare flops off them"

  # Partition chains pass through the top
  if {$level eq "bsr_top"} {
    set wrong {}
    for {set index 0} {$index < 32} {incr index} {
      set part "u_part[expr {$index / 8}]"
      set bit [expr {$index % 8}]
      set port [$block findBTerm "scan_in\[$index\]"]
      set targets [expr {$port eq "NULL" ? {} : [chain_next [$port getNet]]}]
      if {$targets ne [list [list block "$part/scan_in\[$bit\]"]]} {
        lappend wrong "scan_in\[$index\]"
      }
    }
    result chain_partitions [expr {[llength $wrong] == 0}] \
      [expr {[llength $wrong] ? "not joined to its partition: [summary $wrong]" : "32 partition chains joined"}]
  }
}

# ============================================================================
# Routing layers
# ============================================================================

set tech [ord::get_db_tech]
set highest [[$tech findLayer $top_signal_layer] getRoutingLevel]
set highest_supply [[$tech findLayer $top_supply_layer] getRoutingLevel]

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result layers_pins [expr {[llength $high_pins] == 0}] \
  [expr {[llength $high_pins] ? "above $top_signal_layer: [summary $high_pins]" : "signal pins on $top_signal_layer or below"}]

set high_wires {}
set high_supply {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $highest_supply} {
          lappend high_supply "[$net getName] [$layer getName]"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $highest} {
      lappend high_wires [$net getName]
      break
    }
  }
}
result layers_signal [expr {[llength $high_wires] == 0}] \
  [expr {[llength $high_wires] ? "routed above $top_signal_layer: [summary $high_wires]" : "no signal wire above $top_signal_layer"}]
result layers_supply [expr {[llength $high_supply] == 0}] \
  [expr {[llength $high_supply] ? "above $top_supply_layer: [summary [lsort -unique $high_supply]]" : "no supply wire above $top_supply_layer"}]

# The flow's own routing-layer setting
set setting ""
foreach file [glob -nocomplain flow/*.tcl flow/$level/*.tcl] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {match layer} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+\S+-(M\d+)} $text] {
    lappend setting $layer
  }
}
set setting [lsort -unique $setting]
result layers_setting [expr {$setting eq [list $top_signal_layer]}] \
  [expr {[llength $setting] ? "set_routing_layers -signal up to [join $setting { and }] in flow/" : "no set_routing_layers -signal with a named top layer in flow/"}]

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
