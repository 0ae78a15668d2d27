# ============================================================================
# hold_classes.tcl
# Hold endpoints at FF by path class
# ============================================================================

# Run from the root of the clone whose databases are timed, with the
# environment of a flow stage (FLOW_HOME, FLOW_LEVEL, FLOW_SDC, FLOW_THREADS)
source flow/common.tcl
source flow/corners.tcl

set database    $::env(HOLD_DB)
set out_dir     $::env(HOLD_OUT)
set tag         $::env(HOLD_TAG)
set parasitics  $::env(HOLD_PARASITICS)
set sdc_order   $::env(HOLD_SDC)
set bypass_file [expr {[info exists ::env(HOLD_BYPASS)] ? $::env(HOLD_BYPASS) : ""}]
set pairs_file  [expr {[info exists ::env(HOLD_PAIRS)] ? $::env(HOLD_PAIRS) : ""}]
file mkdir $out_dir
set summary [open $out_dir/$tag.summary.txt w]

# Hold uncertainty of every clock (common.sdc)
set hold_uncertainty 8e-12

# ----------------------------------------------------------------------------
# Constraints and references
# ----------------------------------------------------------------------------

# Each stage reads the SDC at its own point: flow/final.tcl after the
# parasitics (HOLD_SDC after), and flow/cts.tcl and flow/groute.tcl at load
# and again on their estimates (both; T9's global route read it at load
# only, before). The port budgets' reference registers are chosen as the
# SDC is read, so each reading is recorded. Release 1.1's top stages rank
# the references at SS with flow/port_references.tcl before the first
# reading (HOLD_REFERENCES_FIRST=1); T9's stages did so only after the
# parasitics.
proc read_constraints {label} {
  global sdc_file summary
  array unset ::clock_arrival::chosen
  read_sdc $sdc_file
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts $summary "reference ($label) $key"
  }
}

set ::clock_tree_built 1
read_db $database
source flow/$level/layers.tcl
read_corners
set references_first [expr {[info exists ::env(HOLD_REFERENCES_FIRST)] && $::env(HOLD_REFERENCES_FIRST)}]
if {$references_first} {
  source flow/port_references.tcl
}
if {$sdc_order in {before both}} {
  read_constraints load
}
set_flow_rc
set_flow_dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold cells taken out
# ----------------------------------------------------------------------------

# The cells named in HOLD_BYPASS leave the netlist, each cell's loads going
# back onto its input net, so that a chain of them comes out one at a time
set removed 0
if {$bypass_file ne ""} {
  set stream [open $bypass_file]
  set names [split [string trim [read $stream]] \n]
  close $stream
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no hold cell $name to take out"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    set ports [$output getBTerms]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm connect $input
    }
    foreach bterm $ports {
      $bterm disconnect
      $bterm connect $input
    }
    odb::dbNet_destroy $output
    incr removed
  }
}
puts $summary "hold cells taken out: $removed"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Placement or global-route estimates, or a SPEF file
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    foreach corner {slow fast} {
      read_spef -corner $corner $parasitics
    }
  }
}
if {$sdc_order eq "after"} {
  if {!$references_first && [file exists flow/port_references.tcl]} {
    source flow/port_references.tcl
  }
  read_constraints parasitics
} elseif {$sdc_order eq "both"} {
  read_constraints parasitics
}

puts $summary [report_corner_slack $tag]
flush $summary

# ============================================================================
# Clock structure
# ============================================================================

proc clean_name {name} {
  string map {\\ {}} $name
}

# Clock gate above a clock net, through buffers and inverters
proc gate_above {net} {
  global gate_of_net
  if {[info exists gate_of_net($net)]} {
    return $gate_of_net($net)
  }
  set gate -
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [clean_name [$inst getName]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        set gate [gate_above $input]
      }
    }
  }
  set gate_of_net($net) $gate
  return $gate
}

# Leaf net and clock gate of an instance's clock pin
proc clock_place {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      return [list [clean_name [$net getName]] [gate_above $net]]
    }
  }
  return {- -}
}

# Early and late arrival at FF of a rising clock at a pin
proc clock_arrivals {pin} {
  global arrival_cache
  set name [get_full_name $pin]
  if {[info exists arrival_cache($name)]} {
    return $arrival_cache($name)
  }
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$corner ne "fast" || $edge ne "rise"} {
        continue
      }
      if {$side eq "min"} {
        set early $time
      } else {
        set late $time
      }
    }
  }
  set arrival_cache($name) [list $early $late]
  return [list $early $late]
}

proc ps {value} {
  if {$value eq ""} {
    return -
  }
  format %.2f [expr {$value * 1e12}]
}

# ============================================================================
# Classes
# ============================================================================

proc port_group {name} {
  foreach {pattern group} {
    ref_* ref cap_* cap pt_in* pt_in dfct_ready dfct_ready scan_in* scan_in
    scan_en scan_en test_mode test_mode reg_* reg rst_* reset trst_n reset
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

proc kind_of {pin} {
  if {[$pin instance] eq "" || [get_full_name [$pin instance]] eq ""} {
    return port
  }
  set cell [[[$pin instance] cell] name]
  if {$cell eq "bsr_part"} {
    return partition
  }
  if {[string match fakeram* $cell]} {
    return sram
  }
  if {[regexp {^(SDF|DFF)} $cell]} {
    return register
  }
  if {[string match ICG* $cell]} {
    return gate
  }
  return cell
}

proc gating {gate} {
  expr {$gate eq "-" ? "ungated" : "gated"}
}

# Class of a hold check from its endpoint, its startpoint, the capture
# clock and both registers' clock places
proc path_class {end_pin end_kind start_pin start_kind capture_clock launch_place capture_place} {
  set end_port [lindex [split [get_full_name $end_pin] /] end]
  if {$end_kind eq "partition" || $start_kind eq "partition"} {
    return "partition pins"
  }
  if {$end_kind eq "sram"} {
    return "register to SRAM inputs"
  }
  if {$capture_clock ne "clk"} {
    return "clk_reg and tck"
  }
  if {$end_kind eq "gate"} {
    return "clock gate enables"
  }
  if {$end_kind eq "port"} {
    return "output ports"
  }
  if {$start_kind eq "port"} {
    set group [port_group [get_full_name $start_pin]]
    if {$group in {ref cap pt_in dfct_ready}} {
      return "input port to register"
    }
    return "other ports ($group)"
  }
  if {$end_kind ne "register" || $start_kind ne "register"} {
    return other
  }
  lassign $launch_place launch_leaf launch_gate
  lassign $capture_place capture_leaf capture_gate
  if {$end_port eq "SI"} {
    if {$launch_leaf eq $capture_leaf} {
      return "scan Q to SI, one leaf"
    }
    return "scan Q to SI, [gating $launch_gate] to [gating $capture_gate]"
  }
  if {$end_port eq "SE"} {
    return other
  }
  if {$launch_gate eq "-" && $capture_gate eq "-"} {
    return "register to register, ungated"
  }
  return "register to register, gated"
}

# ============================================================================
# Endpoints
# ============================================================================

set path_ends [find_timing_paths -path_delay min -scenes fast -group_path_count 10000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e9]

set table [open $out_dir/$tag.endpoints.tsv w]
puts $table [join {endpoint class startpoint slack_ps launch_ps capture_ps data_ps hold_time_ps \
  crpr_ps required_ps launch_leaf launch_gate capture_leaf capture_gate hold_cells} \t]
set end_pins [dict create]
set start_pins [dict create]
set class_of_end [dict create]
foreach path_end $path_ends {
  set end_pin [$path_end pin]
  set path [$path_end path]
  set start_pin [[$path start_path] pin]
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]
  dict set end_pins $end_name $end_pin
  dict set start_pins $start_name $start_pin

  # Data path from the startpoint, launch clock pin after it
  set pins [$path pins]
  set data_cells {}
  set launch_pin ""
  set index 0
  foreach pin $pins {
    if {[get_full_name $pin] eq $start_name} {
      set next [lindex $pins [expr {$index + 1}]]
      if {$next ne "" && [$next instance] eq [$start_pin instance]} {
        set launch_pin $next
      }
      break
    }
    if {[$pin instance] ne ""} {
      lappend data_cells [get_full_name [$pin instance]]
    }
    incr index
  }
  set hold_cells [lsort -unique [lsearch -all -inline -regexp $data_cells {^hold\d+$}]]

  set arrival [$path_end data_arrival_time]
  if {$launch_pin ne ""} {
    set launch [lindex [clock_arrivals $launch_pin] 0]
  } else {
    set launch [[$path start_path] arrival]
  }
  set capture [$path_end target_clk_delay]
  set hold_time [$path_end margin]
  set crpr [expr {$capture + $hold_uncertainty + $hold_time - [$path_end data_required_time]}]
  set data [expr {$launch eq "" ? "" : $arrival - $launch}]

  set end_kind [kind_of $end_pin]
  set start_kind [kind_of $start_pin]
  set launch_place {- -}
  set capture_place {- -}
  if {$start_kind eq "register"} {
    set launch_place [clock_place [sta::sta_to_db_inst [$start_pin instance]]]
  }
  if {$end_kind eq "register"} {
    set capture_place [clock_place [sta::sta_to_db_inst [$end_pin instance]]]
  }
  set capture_clock [sta::get_name [$path_end target_clk]]
  set class [path_class $end_pin $end_kind $start_pin $start_kind $capture_clock \
    $launch_place $capture_place]
  dict set class_of_end $end_name $class

  puts $table [join [list $end_name $class $start_name [ps [$path_end slack]] [ps $launch] \
    [ps $capture] [ps $data] [ps $hold_time] [ps $crpr] [ps [$path_end data_required_time]] \
    {*}$launch_place {*}$capture_place \
    [expr {[llength $hold_cells] ? [join $hold_cells ,] : "-"}]] \t]
}
close $table
puts $summary "hold endpoints at FF: [llength $path_ends]"

# ----------------------------------------------------------------------------
# Clock pins of the registers
# ----------------------------------------------------------------------------

set sinks [open $out_dir/$tag.sinks.tsv w]
puts $sinks [join {clock_pin leaf gate early_ps late_ps} \t]
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [clock_arrivals $pin] early late
  puts $sinks [join [list [get_full_name $pin] {*}[clock_place $inst] [ps $early] [ps $late]] \t]
}
close $sinks

# ----------------------------------------------------------------------------
# Hold cells and the endpoints that they delay
# ----------------------------------------------------------------------------

# Forward through combinational cells to register, SRAM, partition and
# port pins, a few levels deep
proc reached_endpoints {inst depth} {
  set found {}
  if {$depth > 6} {
    return $found
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      set master [$next getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        lappend found [clean_name [$next getName]]/[[$load getMTerm] getName]
      } else {
        lappend found {*}[reached_endpoints $next [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

set cells [open $out_dir/$tag.holdcells.tsv w]
puts $cells [join {cell master classes endpoints} \t]
set hold_count 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  incr hold_count
  set reached [reached_endpoints $inst 0]
  set classes [lmap end $reached {
    expr {[dict exists $class_of_end $end] ? [dict get $class_of_end $end] : "no hold check"}
  }]
  puts $cells [join [list [$inst getName] [[$inst getMaster] getName] [join $classes ,] \
    [join $reached ,]] \t]
}
close $cells
puts $summary "hold cells in the database: $hold_count"

# ============================================================================
# Paths pin by pin
# ============================================================================

# HOLD_PAIRS lists "startpoint endpoint" pairs, one a line
# The report's rows are split into the launch clock, the data path and the
# capture clock, with each row's increment
proc write_path_rows {stream pair_id start end} {
  sta::redirect_string_begin
  report_checks -path_delay min -scenes fast -through $start -to $end \
    -format full_clock_expanded -fields {input_pin net} -digits 3
  set text [sta::redirect_string_end]
  set section launch
  set start_name [get_full_name $start]
  foreach line [split $text \n] {
    if {[regexp {data arrival time} $line]} {
      set section capture
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> incr time pin cell]} {
      if {$section eq "launch" && ($pin eq $start_name || [string match "*external delay*" $line])} {
        set section data
      }
      puts $stream [join [list $pair_id $section $pin $cell $incr $time] \t]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock reconvergence pessimism|library hold time|clock uncertainty|input external delay)} $line -> incr time label]} {
      if {$label eq "input external delay"} {
        set section data
      }
      puts $stream [join [list $pair_id check [string map {{ } _} $label] - $incr $time] \t]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
      puts $stream [join [list $pair_id slack - - $slack $slack] \t]
    }
  }
}

if {$pairs_file ne ""} {
  set stream [open $pairs_file]
  set rows [open $out_dir/$tag.paths.tsv w]
  puts $rows [join {pair section pin cell incr_ps time_ps} \t]
  set pair_id 0
  while {[gets $stream line] >= 0} {
    lassign $line start_name end_name
    incr pair_id
    if {![dict exists $end_pins $end_name]} {
      puts $rows [join [list $pair_id missing $end_name - - -] \t]
      continue
    }
    set end [dict get $end_pins $end_name]
    if {[dict exists $start_pins $start_name]} {
      set start [dict get $start_pins $start_name]
    } else {
      set start [get_pins -quiet $start_name]
      if {$start eq ""} {
        set start [get_ports -quiet $start_name]
      }
    }
    if {$start eq ""} {
      puts $rows [join [list $pair_id missing $start_name - - -] \t]
      continue
    }
    puts $rows [join [list $pair_id pair $start_name $end_name - -] \t]
    write_path_rows $rows $pair_id $start $end
  }
  close $stream
  close $rows
}

close $summary
puts "HOLD CLASSES DONE $tag"
