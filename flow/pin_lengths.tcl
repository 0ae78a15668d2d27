# ============================================================================
# pin_lengths.tcl
# Edge pins at the layer's minimum length with metal under them, on the
# routed database with every wire kept
# ============================================================================
# The floorplan draws each port as a 24 x 24 nm pin on the die edge (M4 on
# the west edge, M5 on the south and north edges). A pin counts as metal in
# the rule checks, and a port that no cell reads has its pin and no wire:
# 24 nm is shorter than the platform deck's minimum length along the
# routing direction (M4.W.5 and M5.W.5, 44 nm). Each edge pin shorter than
# PIN_LENGTH along its layer's direction is drawn again PIN_LENGTH long,
# inward from the die edge at the same place across it, and its net gets
# the same rectangle of metal in its wire, as the router's own patches are
# stored. Where the net's wire already covers that, the patch adds nothing.
# A net with no wire (a port that no cell reads) keeps none: its pin alone
# is its metal, since a wire made of a patch alone, with no segment or via,
# is one that extraction cannot order. No wire moves.
#
# The router's own rule check then runs over a strip along each edge with a
# pin, and the stage stops on any violation whose box comes within 0.1 um
# of a patch: the longer pin must keep its spacing to every other net's
# metal. The router reads the design once a session, so the check runs
# only after the change; violations elsewhere in the strip are printed and
# left to the sign-off. The router's check sees the technology LEF's
# rules, not the deck's W.5: the own check scripts/signoff/drc_edges.py
# measures those on the final GDS. ECO_IN and ECO_OUT name the databases,
# and ECO_REPORT a list of the pins drawn again.

source flow/common.tcl
read_db $::env(ECO_IN)
source flow/$level/layers.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# 48 nm: two M4 widths, over the deck's 44 nm. PIN_LENGTH_NM sets another
# length for the stage's own test, where patches far too long must stop it.
set pin_nm [expr {[info exists ::env(PIN_LENGTH_NM)] ? $::env(PIN_LENGTH_NM) : 48}]
set pin_length [expr {round($pin_nm * 1e-3 * $dbu)}]
# Width of the strip that the router's check reads along an edge
set strip [expr {round(2.0 * $dbu)}]

set die [$block getDieArea]
set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]

# Edge of the die that a box lies on, or "" if none
proc edge_of {box} {
  global die_x1 die_y1 die_x2 die_y2
  if {[$box xMin] == $die_x1} { return west }
  if {[$box xMax] == $die_x2} { return east }
  if {[$box yMin] == $die_y1} { return south }
  if {[$box yMax] == $die_y2} { return north }
  return ""
}

# In database units, as the router's check takes them
proc strip_box {edge} {
  global die_x1 die_y1 die_x2 die_y2 strip
  switch $edge {
    west  { set box [list $die_x1 $die_y1 [expr {$die_x1 + $strip}] $die_y2] }
    east  { set box [list [expr {$die_x2 - $strip}] $die_y1 $die_x2 $die_y2] }
    south { set box [list $die_x1 $die_y1 $die_x2 [expr {$die_y1 + $strip}]] }
    north { set box [list $die_x1 [expr {$die_y2 - $strip}] $die_x2 $die_y2] }
  }
  return $box
}

# Violations that the router's check finds in each strip, one entry each
# (type, sources and box)
proc strip_violations {edges tag} {
  global build_dir
  set found {}
  foreach edge $edges {
    set file $build_dir/reports/5_pins_${tag}_$edge.rpt
    file delete $file
    drt::check_drc -box [strip_box $edge] -output_file $file -marker_name pins_${tag}_$edge
    if {![file exists $file]} {
      error "the router's check wrote no report for the $edge edge"
    }
    set stream [open $file]
    set entries [regexp -all -inline -line {^violation type:.*(?:\n\s+.*)*} [read $stream]]
    close $stream
    dict set found $edge [lmap entry $entries {regsub -all {\s+} $entry " "}]
  }
  return $found
}

# Edge pins shorter than the patch along their layer's direction
set changes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set edge [edge_of $box]
      if {$edge eq ""} {
        continue
      }
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set along [expr {$horizontal ? [$box getDX] : [$box getDY]}]
      if {$along >= $pin_length} {
        continue
      }
      if {$horizontal != ($edge in {west east})} {
        error "pin [$bterm getName] on [$layer getName] runs along the $edge edge"
      }
      lappend changes [list $bterm $bpin $box $edge]
    }
  }
}
set edges [lsort -unique [lmap change $changes {lindex $change 3}]]
puts "Edge pins shorter than [expr {$pin_length / double($dbu) * 1e3}] nm: [llength $changes] on the edges $edges"

set new_boxes {}
set unwired 0
set report [open $::env(ECO_REPORT) w]
puts $report "# Edge pins drawn [expr {$pin_length / double($dbu)}] um long, with a patch in the net's wire where it has one (flow/pin_lengths.tcl)"
puts $report "# pin layer edge old pin box (um) new pin box (um) metal (patch, or pin alone)"
foreach change $changes {
  lassign $change bterm bpin box edge
  set layer [$box getTechLayer]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set pin [list $x1 $y1 $x2 $y2]
  switch $edge {
    west  { set x2 [expr {$x1 + $pin_length}] }
    east  { set x1 [expr {$x2 - $pin_length}] }
    south { set y2 [expr {$y1 + $pin_length}] }
    north { set y1 [expr {$y2 - $pin_length}] }
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "pin [$bterm getName] has no net"
  }
  # The pin drawn again at the new length
  set status [$bpin getPlacementStatus]
  set new_pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $new_pin $layer $x1 $y1 $x2 $y2
  $new_pin setPlacementStatus $status
  odb::dbBPin_destroy $bpin
  # The metal under it: a path of one point, the pin's centre, with the
  # patch around it, appended to the net's wire
  if {[$net getWire] eq "NULL"} {
    incr unwired
    set metal "pin alone"
  } else {
    set metal patch
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
    $encoder end
  }
  lappend new_boxes [list $x1 $y1 $x2 $y2]
  puts $report [format "%s %s %s %s %s %s" [$bterm getName] [$layer getName] $edge \
    [lmap value $pin {expr {$value / double($dbu)}}] \
    [lmap value [list $x1 $y1 $x2 $y2] {expr {$value / double($dbu)}}] $metal]
}
close $report
puts "Pins drawn again: [llength $new_boxes], with a patch in the net's wire on [expr {[llength $new_boxes] - $unwired}], the pin alone on $unwired nets that have no wire"

set after [strip_violations $edges after]
set near [expr {round(0.1 * $dbu)}]
set new 0
foreach edge $edges {
  set entries [dict get $after $edge]
  set close {}
  foreach entry $entries {
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $entry -> bx1 by1 bx2 by2]} {
      error "cannot read the box of: $entry"
    }
    lassign [lmap value [list $bx1 $by1 $bx2 $by2] {expr {round($value * $dbu)}}] bx1 by1 bx2 by2
    foreach box $new_boxes {
      lassign $box px1 py1 px2 py2
      if {$bx1 <= $px2 + $near && $bx2 >= $px1 - $near && $by1 <= $py2 + $near && $by2 >= $py1 - $near} {
        lappend close $entry
        break
      }
    }
  }
  puts [format "Router check along the %s edge: %d violations, %d at a patch" \
    $edge [llength $entries] [llength $close]]
  foreach entry $entries {
    puts "  [expr {$entry in $close ? {at a patch} : {elsewhere}}]: $entry"
  }
  incr new [llength $close]
}
if {$new > 0} {
  error "pin patches break the router's rules in $new places (build/$level/reports/5_pins_after_*.rpt)"
}

write_db $::env(ECO_OUT)
puts "FLOW STAGE DONE pin lengths"
