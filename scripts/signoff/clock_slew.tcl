# ============================================================================
# clock_slew.tcl
# Clock-tree slew against the SDC's limit
# ============================================================================
# openroad -no_init -exit scripts/signoff/clock_slew.tcl, one mode and one
# corner a session, with CHECK_LEVEL, CHECK_MODE, CHECK_CORNER (SS or FF),
# CHECK_SDC (the mode's files) and either CHECK_NETLIST and CHECK_SPEF, or
# CHECK_ODB with CHECK_ESTIMATE=1 for placement estimates.

source scripts/signoff/common.tcl
load_floorplan_procs

require_env {CHECK_LEVEL CHECK_MODE CHECK_CORNER CHECK_SDC}
require_level {bsr_part bsr_top}
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF}} {
  stop "corner $corner is not SS or FF"
}
set estimate [expr {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) eq "1"}]
if {$estimate} {
  require_env {CHECK_ODB}
  set inputs [list $::env(CHECK_ODB)]
} else {
  require_env {CHECK_NETLIST CHECK_SPEF}
  set inputs [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF)]
}
foreach file [concat $inputs $::env(CHECK_SDC)] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}

# Libraries and parasitic settings of the flow, one corner in the session
set ::env(FLOW_LEVEL) $level
set ::env(FLOW_THREADS) [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
if {![info exists ::env(FLOW_SDC)]} {
  set ::env(FLOW_SDC) ""
}
if {[info exists ::env(CHECK_PART_VIEWS)]} {
  set ::part_views $::env(CHECK_PART_VIEWS)
}
source flow/common.tcl

# The kit's clock gates carry conditions on their clock arcs, which stop the
# clock in the timer where ENA or SE is held at 1 and hide the gated tree.
# The sequential libraries are read from copies without them, as sign-off
# reads them, and the rest of the folder through links.
set liberty_dir [expr {[info exists ::env(CHECK_LIBERTY_DIR)] ? $::env(CHECK_LIBERTY_DIR) : "build/signoff/own/liberty"}]
file mkdir $liberty_dir
foreach file [glob -directory $lib_dir *] {
  set target [file join $liberty_dir [file tail $file]]
  if {[file exists $target]} {
    continue
  }
  set partial $target.[pid]
  if {[regexp {_SEQ_.*\.lib$} $file]} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set stream [open $partial w]
    puts -nonewline $stream [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
    close $stream
  } else {
    file link -symbolic $partial [file normalize $file]
  }
  file rename -force $partial $target
}
set lib_dir $liberty_dir

# ============================================================================
# Timing session
# ============================================================================

guarded clock_slew {
  # Design and libraries
  if {$estimate} {
    puts "INFO  parasitics             estimate (placement), not extracted"
    read_db $::env(CHECK_ODB)
    source flow/$level/layers.tcl
  } else {
    puts "INFO  parasitics             extracted, $::env(CHECK_SPEF)"
    read_physical
  }
  read_timing [dict get {SS slow FF fast} $corner]
  if {!$estimate} {
    read_verilog $::env(CHECK_NETLIST)
    link_design $level
  }

  # Slew limits as the SDC sets them, in the SDC's units
  set clock_limits  {}
  set design_limits {}
  set port_limits   {}
  foreach {command record} {
    set_slew_limit_clk  {if {$path_type eq "clk" && $min_max eq "max"} {dict lappend ::clock_limits [get_name $clk] $value}}
    set_slew_limit_cell {if {$min_max eq "max"} {lappend ::design_limits $value}}
    set_slew_limit_port {if {$min_max eq "max"} {dict lappend ::port_limits [get_full_name $port] $value}}
  } {
    set original [namespace eval ::sta [list namespace which -command $command]]
    if {$original eq ""} {
      stop "the timer has no command $command"
    }
    rename $original ${original}_unrecorded
    switch $command {
      set_slew_limit_clk  { set arguments {clk rf path_type min_max slew} }
      set_slew_limit_cell { set arguments {cell min_max slew} }
      set_slew_limit_port { set arguments {port min_max slew} }
    }
    proc $original $arguments [format {
      set value [sta::time_sta_ui $slew]
      %s
      %s_unrecorded {*}[lmap name {%s} {set $name}]
    } $record $original $arguments]
  }

  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE)   $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE)   [dict get {SS slow FF fast} $corner]
  foreach file $::env(CHECK_SDC) {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]

  if {$estimate} {
    set_flow_rc
    estimate_parasitics -placement
  } else {
    set divider [lindex [exec grep -m1 DIVIDER $::env(CHECK_SPEF)] 1]
    sta::set_path_divider $divider
    read_spef $::env(CHECK_SPEF)
    sta::set_path_divider /

    # A clock net that the SPEF misses would read a low slew
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
      error "cannot read the parasitic annotation report"
    }
    set bare {}
    foreach line [split $annotation \n] {
      if {[regexp {^\s+(\S+)$} $line -> name]} {
        set driver [get_pins -quiet $name]
        if {$driver ne "" && [sta::is_clock $driver]} {
          lappend bare $name
        }
      }
    }
    result annotated [expr {[llength $bare] == 0}] \
      [expr {[llength $bare] ? "clock drivers without parasitics: [summary $bare]" : "$count unannotated drivers, none on a clock tree"}]
  }

  # Clock-tree pins
  info_line session "$level $mode $corner"
  info_line limits_sdc "clock paths {$clock_limits}, design {$design_limits}, ports {$port_limits} ps"

  # Instance pins, then the ports
  set pins [get_pins -hierarchical *]
  set iterator [[sta::top_instance] pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish

  set checked 0
  set unlimited {}
  set over {}
  set worst {}
  foreach pin $pins {
    if {![sta::is_clock $pin]} {
      continue
    }
    set name [get_full_name $pin]
    set limits $design_limits
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    foreach clock $clocks {
      if {[dict exists $clock_limits $clock]} {
        lappend limits {*}[dict get $clock_limits $clock]
      }
    }
    if {[dict exists $port_limits $name]} {
      lappend limits {*}[dict get $port_limits $name]
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at $name"
    }
    set limit [expr {[llength $limits] ? [tcl::mathfunc::min {*}$limits] : "none"}]
    foreach clock $clocks {
      if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slew $limit $name]
      }
    }
    if {$limit eq "none"} {
      lappend unlimited $name
      continue
    }
    incr checked
    if {$slew > $limit} {
      lappend over [list $name $slew $limit]
    }
  }

  if {$checked == 0 && [llength $unlimited] == 0} {
    error "no clock-tree pin found"
  }

  # Every clock gate passes its clock
  set stopped {}
  set gates 0
  foreach inst [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    incr gates
    set input [get_pins -quiet [get_full_name $inst]/CLK]
    set output [get_pins -quiet [get_full_name $inst]/GCLK]
    if {$input ne "" && [sta::is_clock $input] && ($output eq "" || ![sta::is_clock $output])} {
      lappend stopped [get_full_name $inst]
    }
  }
  result gates [expr {[llength $stopped] == 0}] \
    [expr {[llength $stopped] ? "clock stops at [summary $stopped]" : "$gates clock gates pass their clock"}]
  dict for {clock figures} $worst {
    lassign $figures slew limit name
    info_line clock_$clock [format "worst %.1f ps at %s (limit %s ps)" $slew $name $limit]
  }
  result limit_set [expr {[llength $unlimited] == 0}] \
    [expr {[llength $unlimited] ? "[llength $unlimited] clock-tree pins without an SDC slew limit: [summary $unlimited]" : "every clock-tree pin has an SDC slew limit"}]

  set over [lsort -real -decreasing -index 1 $over]
  foreach item [lrange $over 0 19] {
    lassign $item name slew limit
    puts [format "FAIL  %-22s %.1f ps at %s (limit %.1f ps)" over_limit $slew $name $limit]
  }
  result clock_slew [expr {$checked > 0 && [llength $over] == 0}] \
    "[llength $over] of $checked limited clock-tree pins over the limit[expr {$estimate ? ", estimate" : ""}]"
}
