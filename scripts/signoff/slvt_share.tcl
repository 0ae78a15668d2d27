# ============================================================================
# slvt_share.tcl
# SLVT share of the standard cells
# ============================================================================
# openroad -no_init -exit scripts/signoff/slvt_share.tcl, with CHECK_LEVEL
# and CHECK_ODB set.

source scripts/signoff/common.tcl
start_database_check {bsr_part bsr_top}

guarded slvt_share {
  set slvt_limit 25.0

  # Every standard-cell instance counts, taps, fillers and decaps included.
  # The second figure leaves out taps, fillers and decaps.
  set counts [dict create all {R 0 L 0 SL 0} logic {R 0 L 0 SL 0}]
  set unknown {}
  set other {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      continue
    }
    if {![string match CORE* $type]} {
      lappend other "[$inst getName] ($type)"
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      lappend unknown [$master getName]
      continue
    }
    dict with counts {
      dict incr all $flavour
      if {$type ni {CORE_WELLTAP CORE_SPACER}} {
        dict incr logic $flavour
      }
    }
  }
  result masters [expr {[llength $unknown] == 0}] \
    [expr {[llength $unknown] ? "no threshold flavour in [summary [lsort -unique $unknown]]" : "every standard cell is R, L or SL"}]
  result classes [expr {[llength $other] == 0}] \
    [expr {[llength $other] ? "neither a macro nor a standard cell: [summary $other]" : "only macros and standard cells"}]

  foreach {group label} {all "cells, taps and fillers included" logic "cells without taps, fillers and decaps"} {
    set flavours [dict get $counts $group]
    set total [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
    info_line "${group}_cells" [format "%d (RVT %d, LVT %d, SLVT %d)" $total \
      [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL]]
    if {$total == 0} {
      result slvt_$group 0 "no standard cell"
      continue
    }
    set share [expr {100.0 * [dict get $flavours SL] / $total}]
    result slvt_$group [expr {$share <= $slvt_limit}] \
      [format "%.2f%% SLVT of %s (at most %.0f%%)" $share $label $slvt_limit]
  }
}
