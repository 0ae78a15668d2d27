# ============================================================================
# spares.tcl
# Spare cell islands for metal-only changes
# ============================================================================

set db  [ord::get_db]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Kinds and masters
# ----------------------------------------------------------------------------

# Kind, pattern of its synthesized cells, and the spare masters, which take
# turns. The kit has no multiplexer cell: synthesis maps muxes to AO22 and
# AO222, so those are spared as they are, beside the AND-OR and OR-AND
# gates that synthesis uses most. The fractional drives are dont_use in
# this flow, so x1 is the smallest size.
set kinds {
  inv  {^INV}        {INVx1 INVx1 INVx2}
  buf  {^BUF}        {BUFx2}
  nand {^NAND}       {NAND2x1 NAND2x1 NAND3x1}
  nor  {^NOR}        {NOR2x1 NOR2x1 NOR3x1}
  aoi  {^AOI}        {AOI21x1 AOI22x1}
  oai  {^OAI}        {OAI21x1 OAI22x1}
  ao   {^AO[0-9]}    {AO22x1 AO21x1 AO222x2}
  oa   {^OA[0-9]}    {OA211x2 OA21x2}
  xor  {^XN?OR}      {XOR2x2 XNOR2x2}
  flop {^(DFF|SDF)}  {SDFHx1}
  tie  {^TIE}        {TIELOx1 TIEHIx1}
}
set kind_masters [dict create]
foreach {kind pattern masters} $kinds {
  dict set kind_masters $kind $masters
}
set logic_kinds [lrange [dict keys $kind_masters] 0 end-1]

# ----------------------------------------------------------------------------
# Synthesized cells by function
# ----------------------------------------------------------------------------

set stream [open $build_dir/1_synth.v]
set netlist [read $stream]
close $stream

set function_count [dict create]
set vt_count [dict create]
foreach {- cell vt} [regexp -all -inline -line {^\s*([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)\s} $netlist] {
  foreach {kind pattern masters} $kinds {
    if {[regexp $pattern $cell]} {
      dict incr function_count $kind
      dict incr vt_count $kind,$vt
      break
    }
  }
}
unset netlist

# Each kind takes the Vt that most of its synthesized cells have
set kind_vt [dict create]
foreach kind [dict keys $kind_masters] {
  dict incr function_count $kind 0
  set most -1
  foreach vt {R L SL} {
    set count [expr {[dict exists $vt_count $kind,$vt] ? [dict get $vt_count $kind,$vt] : 0}]
    if {$count > $most} {
      dict set kind_vt $kind $vt
      set most $count
    }
  }
}

# ----------------------------------------------------------------------------
# Island grid
# ----------------------------------------------------------------------------

set first_row    [lindex [$block getRows] 0]
set site_width   [[$first_row getSite] getWidth]
set row_height   [[$first_row getSite] getHeight]
set island_width [expr {60 * $site_width}]

set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_levels [lsort -integer [dict keys $row_segments]]
dict for {y segments} $row_segments {
  dict set row_segments $y [lsort -integer -index 0 $segments]
}

proc segment_at {y x0 x1} {
  global row_segments
  if {![dict exists $row_segments $y]} {
    return ""
  }
  foreach segment [dict get $row_segments $y] {
    lassign $segment xmin xmax
    if {$xmin <= $x0 && $x1 <= $xmax} {
      return $segment
    }
  }
  return ""
}

# Row site nearest a point that leaves room for an island inside a box
proc island_site {x0 y0 x1 y1 target_x target_y} {
  global row_levels row_segments row_height island_width site_width
  set best ""
  foreach y $row_levels {
    if {$y < $y0 || $y + $row_height > $y1} {
      continue
    }
    foreach segment [dict get $row_segments $y] {
      lassign $segment xmin xmax
      set low  [expr {max($xmin, $x0)}]
      set high [expr {min($xmax, $x1)}]
      set x [expr {min(max($target_x - $island_width / 2, $low), $high - $island_width)}]
      set x [expr {$xmin + int(ceil(double($x - $xmin) / $site_width)) * $site_width}]
      if {$x < $low || $x + $island_width > $high} {
        continue
      }
      set distance [expr {abs($x + $island_width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $x $y $distance]
      }
    }
  }
  return $best
}

# Tiles of about 25 um over the core. A tile gets an island, at the row
# site nearest its centre, when its placed cells cover at least a tenth of
# it. That leaves out the tiles over macros, the empty margins along the
# die's edge and the top's middle channel, where 13 spare flops on clk
# drew a branch of the register tree through the channel and made some
# dispatch registers 93 ps later than the latest before.
set core    [$block getCoreArea]
set columns [expr {max(1, round([$core dx] / (25.0 * $dbu)))}]
set bands   [expr {max(1, round([$core dy] / (25.0 * $dbu)))}]
set tile_x  [expr {[$core dx] / $columns}]
set tile_y  [expr {[$core dy] / $bands}]

proc tile_of {x y} {
  global core tile_x tile_y
  return [list [expr {($x - [$core xMin]) / $tile_x}] [expr {($y - [$core yMin]) / $tile_y}]]
}

set cell_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set tile [tile_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr cell_area $tile [expr {[$master getWidth] * [$master getHeight]}]
}

set islands {}
for {set band 0} {$band < $bands} {incr band} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $cell_area [list $column $band]] \
        || [dict get $cell_area [list $column $band]] < 0.1 * $tile_x * $tile_y} {
      continue
    }
    set x0 [expr {[$core xMin] + $column * $tile_x}]
    set y0 [expr {[$core yMin] + $band * $tile_y}]
    set site [island_site $x0 $y0 [expr {$x0 + $tile_x}] [expr {$y0 + $tile_y}] \
      [expr {$x0 + $tile_x / 2}] [expr {$y0 + $tile_y / 2}]]
    if {$site ne ""} {
      lappend islands [list x${column}y${band} {*}[lrange $site 0 1]]
    }
  }
}
if {[llength $islands] == 0} {
  error "spares: no tile holds enough cells for an island"
}

# Spare flops of the other clocks stand beside that clock's own registers,
# in the island of the tile that holds the middle of its port net's loads.
# Where that tile has none, an island of their own is made for them at the
# row site nearest that point, which takes no share of the other kinds. The
# site is sought in that tile first and then over the whole core: with
# release 1.1's outline the middle of tck's loads falls in a tile whose rows
# leave no room for an island (T18's placement stopped there).
set side_clocks [dict get {bsr_part {} bsr_top {clk_reg 4 tck 4}} $level]
set side_islands [dict create]
set grid_islands [llength $islands]
dict for {clock count} $side_clocks {
  set loads [[[$block findBTerm $clock] getNet] getITerms]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle_x [expr {$sum_x / [llength $loads]}]
  set middle_y [expr {$sum_y / [llength $loads]}]
  lassign [tile_of $middle_x $middle_y] column band
  set island x${column}y${band}
  if {[lsearch -exact -index 0 $islands $island] < 0} {
    set x0 [expr {[$core xMin] + $column * $tile_x}]
    set y0 [expr {[$core yMin] + $band * $tile_y}]
    set site [island_site $x0 $y0 [expr {$x0 + $tile_x}] [expr {$y0 + $tile_y}] $middle_x $middle_y]
    if {$site eq ""} {
      set site [island_site [$core xMin] [$core yMin] [$core xMax] [$core yMax] $middle_x $middle_y]
      puts "spares: no room for the $clock flops in tile $island; nearest row site in the core taken"
    }
    if {$site eq ""} {
      error "spares: no room for the $clock flops in the core"
    }
    lappend islands [list $island {*}[lrange $site 0 1]]
  }
  dict set side_islands $clock $island
}

proc nearest_island {x y} {
  global islands island_width grid_islands
  set best ""
  set best_distance 0
  foreach island [lrange $islands 0 $grid_islands-1] {
    lassign $island name island_x island_y
    set distance [expr {abs($island_x + $island_width / 2 - $x) + abs($island_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Island weights
# ----------------------------------------------------------------------------

# Each register of a group where late changes are likeliest counts at its
# nearest island. An island takes a double share where it holds at least
# twice an even share of some group, and at least 16 of its registers.
set hot_patterns [dict get {
  bsr_part {u_ctrl.* u_resample.*}
  bsr_top  {u_regs.* u_compare*.* u_defect_queue.* u_dispatch.* u_mbist_ctrl.*}
} $level]
set hot_registers 16

set hot_count [dict create]
set group_size [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  foreach pattern $hot_patterns {
    if {[string match $pattern $name]} {
      dict incr group_size $pattern
      lassign [$inst getLocation] x y
      dict incr hot_count [nearest_island $x $y],$pattern
      break
    }
  }
}

set weights {}
set hot_islands 0
foreach island [lrange $islands 0 $grid_islands-1] {
  set name [lindex $island 0]
  set weight 1
  foreach pattern $hot_patterns {
    if {![dict exists $group_size $pattern]} {
      error "spares: no register matches $pattern"
    }
    set even [expr {max($hot_registers, 2 * [dict get $group_size $pattern] / $grid_islands)}]
    if {[dict exists $hot_count $name,$pattern] && [dict get $hot_count $name,$pattern] >= $even} {
      set weight 2
    }
  }
  lappend weights $weight
  incr hot_islands [expr {$weight - 1}]
}
set total_weight [tcl::mathop::+ {*}$weights]

# ----------------------------------------------------------------------------
# Mix
# ----------------------------------------------------------------------------

# About 1% of the level's standard cells after routing, three ties an
# island among them: a tie-low that holds every spare input, and a tie-low
# and a tie-high kept free for changes. The logic kinds share the rest in
# proportion to the synthesized cells of their function, with at least
# four of each.
set budget  [dict get {bsr_part 300 bsr_top 420} $level]
set minimum 4
set logic_spares [expr {$budget - 3 * [llength $islands]}]
if {$logic_spares < $minimum * [llength $logic_kinds]} {
  error "spares: $budget cells leave too few for [llength $islands] islands"
}

set synthesized 0
foreach kind $logic_kinds {
  incr synthesized [dict get $function_count $kind]
}
set mix [dict create]
set largest [lindex $logic_kinds 0]
foreach kind $logic_kinds {
  set count [dict get $function_count $kind]
  dict set mix $kind [expr {max($minimum, round(double($logic_spares) * $count / $synthesized))}]
  if {$count > [dict get $function_count $largest]} {
    set largest $kind
  }
}
dict incr mix $largest [expr {$logic_spares - [tcl::mathop::+ {*}[dict values $mix]]}]

# Each kind is dealt over the islands by weight, from a phase of its own so
# that the small kinds do not all land in the same islands. The side
# clocks' flops are taken out of the deal.
set side_flops [tcl::mathop::+ 0 {*}[dict values $side_clocks]]
set island_cells [dict create]
set phase 0
foreach kind $logic_kinds {
  set count [dict get $mix $kind]
  if {$kind eq "flop"} {
    incr count -$side_flops
  }
  set offset [expr {($phase * 7 * $total_weight / 17) % $total_weight}]
  set before 0
  foreach island [lrange $islands 0 $grid_islands-1] weight $weights {
    set share [expr {(($before + $weight) * $count + $offset) / $total_weight \
      - ($before * $count + $offset) / $total_weight}]
    dict set island_cells [lindex $island 0] $kind $share
    incr before $weight
  }
  incr phase
}

# Clock and master kind of every island kind
set clock_of [dict create flop clk]
set kind_base [dict create]
foreach kind $logic_kinds {
  dict set kind_base $kind $kind
}
dict for {clock island} $side_islands {
  dict set island_cells $island flop_$clock [dict get $side_clocks $clock]
  dict set clock_of flop_$clock $clock
  dict set kind_base flop_$clock flop
}
set island_kinds [concat $logic_kinds [lmap clock [dict keys $side_clocks] {string cat flop_ $clock}]]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

proc master_of {kind turn} {
  global kind_masters kind_vt db
  set masters [dict get $kind_masters $kind]
  set name [lindex $masters [expr {$turn % [llength $masters]}]]_ASAP7_75t_[dict get $kind_vt $kind]
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# Fills the island's row left to right, then the rows above and below
proc place_island {cells x y} {
  global island_width row_height
  set offsets {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6}
  set level 0
  set cursor ""
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    while {$cursor eq "" || $cursor + $width > $x + $island_width} {
      if {$level >= [llength $offsets]} {
        error "spares: island at $x $y does not fit"
      }
      set row_y [expr {$y + [lindex $offsets $level] * $row_height}]
      incr level
      set segment [segment_at $row_y $x [expr {$x + $island_width}]]
      set cursor [expr {$segment eq "" ? "" : $x}]
    }
    $inst setOrient [lindex $segment 2]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor $width
  }
}

set turns [dict create]
set spares {}
set tie_nets {}
set created [dict create]
foreach island $islands {
  lassign $island island x y

  # The first tie-low holds the island's spare inputs. A second one and the
  # tie-high are left free, so that a metal change can tie a bit either way,
  # as a step of the revision fields needs.
  set tie_low  [odb::dbInst_create $block [master_of tie 0] spare_${island}_tielo_0]
  set free_low [odb::dbInst_create $block [master_of tie 0] spare_${island}_tielo_1]
  set tie_high [odb::dbInst_create $block [master_of tie 1] spare_${island}_tiehi_0]
  set low [odb::dbNet_create $block spare_${island}_low]
  [$tie_low findITerm L] connect $low
  set cells [list $tie_low $free_low $tie_high]
  lappend tie_nets $low
  dict incr created tielo 2
  dict incr created tiehi

  foreach kind $island_kinds {
    if {![dict exists $island_cells $island $kind]} {
      continue
    }
    set base [dict get $kind_base $kind]
    for {set n 0} {$n < [dict get $island_cells $island $kind]} {incr n} {
      dict incr turns $base 0
      set inst [odb::dbInst_create $block [master_of $base [dict get $turns $base]] spare_${island}_${kind}_$n]
      dict incr turns $base
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$base eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect [[$block findBTerm [dict get $clock_of $kind]] getNet]
        } else {
          $iterm connect $low
        }
      }
      lappend cells $inst
      dict incr created $kind
    }
  }
  place_island $cells $x $y
  lappend spares {*}$cells
}
global_connect

# ----------------------------------------------------------------------------
# Keep
# ----------------------------------------------------------------------------

# Set after every connection, since odb refuses to connect or disconnect a
# pin of a dont_touch instance or net. The flops are held by their tie net
# alone, because the tree builder moves their clock pins onto its leaf nets
# (a dont_touch spare flop stopped clock_tree_synthesis with ODB-0370), and
# odb cannot remove an instance whose pins it cannot disconnect.
foreach inst $spares {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

dict set kind_base tielo tie
dict set kind_base tiehi tie
foreach kind [dict keys $kind_base] {
  dict incr created $kind 0
}
set report [open $build_dir/reports/spares.txt w]
puts $report [format "%-12s %11s %7s  %s" kind synthesized spares masters]
foreach kind [concat $island_kinds tielo tiehi] {
  set base [dict get $kind_base $kind]
  set masters [switch -- $kind {
    tielo   { lindex [dict get $kind_masters tie] 0 }
    tiehi   { lindex [dict get $kind_masters tie] 1 }
    default { lsort -unique [dict get $kind_masters $base] }
  }]
  puts $report [format "%-12s %11s %7d  %s" $kind \
    [expr {$kind eq $base ? [dict get $function_count $base] : "-"}] [dict get $created $kind] \
    [join [lmap master $masters {string cat $master _ASAP7_75t_ [dict get $kind_vt $base]}] " "]]
}
puts $report [format "\n%d islands on tiles of %.1f x %.1f um, %d with a double share" [llength $islands] \
  [expr {$tile_x / double($dbu)}] [expr {$tile_y / double($dbu)}] $hot_islands]
dict for {clock island} $side_islands {
  puts $report "Flops on $clock in island $island"
}
close $report

set line "Spare cells [llength $spares] in [llength $islands] islands:"
foreach kind [concat $island_kinds tielo tiehi] {
  append line " $kind [dict get $created $kind]"
}
puts $line
