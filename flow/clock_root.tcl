# ============================================================================
# clock_root.tcl
# Clock port behind a clock net, for the scan stitch and the spare list
# ============================================================================
# The own floorplan check (scripts/check_floorplan.tcl) walks the clock pins
# with a procedure of its own, so that it does not share the flow's code.

# Follows buffers, inverters and clock gates back to the clock port, and
# returns its name, or an empty string where the walk meets other logic
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
