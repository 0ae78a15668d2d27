# ============================================================================
# checks.tcl
# Stage checks that stop the flow
# ============================================================================

# Every macro inside the core, on the site grid, overlapping nothing
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      puts "Macro [$inst getName] is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Macro [$inst getName] lies outside the core"
      incr faults
    }
    if {([$box xMin] - [$core xMin]) % 54 != 0} {
      puts "Macro [$inst getName] is off the site grid"
      incr faults
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "Macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "illegal macro placement"
  }
  puts "Macro placement legal: [llength $macros] macros"
}

# Every supply pin of every instance on its net
proc check_supply_connections {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "Unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Every endpoint constrained, no clock missing
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "timing constraints incomplete"
  }
}

# Every row holds a tap; short rows beside a macro get none
proc check_row_taps {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      lappend taps [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
    }
  }
  set by_row [dict create]
  foreach {y x} $taps {
    dict lappend by_row $y $x
  }
  set bare 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $by_row [$box yMin]]} {
      foreach x [dict get $by_row [$box yMin]] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      puts "Row [$row getName] at [$box xMin] [$box yMin] holds no tap"
      incr bare
    }
  }
  if {$bare > 0} {
    error "$bare rows without a tap"
  }
}
