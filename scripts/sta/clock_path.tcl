# ============================================================================
# clock_path.tcl
# Clock arrival stage by stage from the port to chosen sinks
# ============================================================================
# CLOCK_ODB, CLOCK_SPEF (optional), CLOCK_SINKS (pin names), CLOCK_OUT

source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
read_db $::env(CLOCK_ODB)
source flow/$level/layers.tcl
read_corners
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
} else {
  set_flow_rc
  estimate_parasitics -placement
}
read_sdc $sdc_file
sta::worst_slack_cmd max

proc arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  expr {[dict get $times clk $corner] * 1e12}
}

# Walks from a sink's clock pin back to the port, one driver at a time
proc stages {sink} {
  set block [ord::get_db_block]
  set path {}
  set pin [get_pins $sink]
  set iterm [$block findITerm $sink]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    lappend path [list [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] \
      [[[$iterm getInst] getMaster] getName]]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      break
    }
    set iterm $input
  }
  lreverse $path
}

set out [open $::env(CLOCK_OUT) w]
foreach sink $::env(CLOCK_SINKS) {
  puts $out "Clock path to $sink"
  puts $out [format "  %-60s %-26s %9s %9s %9s" pin cell "SS (ps)" "step" "FF (ps)"]
  set previous 0.0
  foreach stage [stages $sink] {
    lassign $stage name cell
    set slow [arrival [get_pins $name] slow]
    set fast [arrival [get_pins $name] fast]
    if {$slow eq ""} {
      continue
    }
    puts $out [format "  %-60s %-26s %9.1f %9.1f %9.1f" $name $cell $slow [expr {$slow - $previous}] $fast]
    set previous $slow
  }
  puts $out ""
}
close $out
