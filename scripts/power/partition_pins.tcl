# ============================================================================
# partition_pins.tcl
# Top straps and cuts on each partition supply pin
# ============================================================================

# Writes one line a partition and rail: pins, pins reached by cuts, and the
# fewest and most cuts on a pin. A report for the run records, not a check.
read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set cut_layer [[ord::get_db_tech] findLayer V6]

# Cuts by rail
set cuts [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq $cut_layer} {
          dict lappend cuts $name [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      }
    }
  }
}

set stream [open $::env(PINS_OUT) w]
puts $stream [format "%-10s %-4s %6s %8s %8s %8s" partition rail pins reached fewest most]
set unreached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bsr_part"} {
    continue
  }
  set outline [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  foreach name {VDD VSS} {
    set counts {}
    foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M6"} {
          continue
        }
        lassign [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] x0 y0 x1 y1
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        set left [expr {[$outline xMin] + $x0}]
        set right [expr {[$outline xMin] + $x1}]
        set bottom [expr {[$outline yMin] + $y0}]
        set top [expr {[$outline yMin] + $y1}]
        set count 0
        foreach cut [dict get $cuts $name] {
          lassign $cut cx0 cy0 cx1 cy1
          if {$cx0 >= $left && $cx1 <= $right && $cy0 >= $bottom && $cy1 <= $top} {
            incr count
          }
        }
        lappend counts $count
        if {$count == 0} {
          incr unreached
        }
      }
    }
    set reached [llength [lsearch -all -not -exact $counts 0]]
    puts $stream [format "%-10s %-4s %6d %8d %8d %8d" [$inst getName] $name [llength $counts] \
      $reached [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
  }
}
puts $stream "Pins without a cut: $unreached"
close $stream
puts "Partition supply pins without a cut from the top: $unreached"
