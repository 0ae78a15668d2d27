# ============================================================================
# hold_margins.tcl
# Hold repair margins of the top by capture class
# ============================================================================
# Hold at the top moves from the tree stage and from global route to
# extraction mostly with the capture register's clock branch: where both
# registers share a leaf the loss was at most 2.8 ps, where the capture
# register sits behind a clock gate up to 12.8 ps (T9, runs/closure.rst,
# section 20). Each class gets its margin as extra hold uncertainty on the
# capture clock pins for the repair, on top of the SDC's 8 ps, and the
# repair itself adds the base margin.

set sdc_hold_uncertainty 8

# Registers behind a clock gate, found forward from every gate's output
proc gated_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend pending [[$load findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins [get_pins [$load getName]/CLK]
        }
      }
    }
  }
  return $pins
}

# Registers of the pass-through branch
proc passthru_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_passthru.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Sets the extra margin of each class, in ps over the base, and returns the
# pins set, so that the same call with no margins clears them
proc set_class_hold_margins {extra} {
  global sdc_hold_uncertainty
  set classes [dict create gated [gated_clock_pins] passthru [passthru_clock_pins]]
  set sram {}
  set partition {}
  foreach pin [macro_clock_pins] {
    if {[[[$pin instance] cell] name] eq "bsr_part"} {
      lappend partition $pin
    } else {
      lappend sram $pin
    }
  }
  dict set classes sram $sram
  dict set classes partition $partition
  set lines {}
  dict for {class pins} $classes {
    if {[dict exists $extra $class] && [llength $pins] > 0} {
      set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + [dict get $extra $class]}] $pins
      lappend lines [format "%-10s %5d clock pins, %4.1f ps over the base margin" $class [llength $pins] \
        [dict get $extra $class]]
    }
  }
  return [join $lines \n]
}

proc clear_class_hold_margins {} {
  foreach pins [list [gated_clock_pins] [passthru_clock_pins] [macro_clock_pins]] {
    if {[llength $pins] > 0} {
      unset_clock_uncertainty -hold $pins
    }
  }
}
