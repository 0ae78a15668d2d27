# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its partitions
# ============================================================================

set corner       $::env(FLAT_CORNER)
set mode         $::env(FLAT_MODE)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set part_netlist $::env(FLAT_PART_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set part_spef    $::env(FLAT_PART_SPEF)
set partitions   {u_part0 u_part1 u_part2 u_part3}
set lib_dir      $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc stop {message} {
  puts "FLAT ERROR $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# The kit's output-port timing groups (STA-1212) are known and harmless
suppress_msg 1212
set tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlists, the partition linked into its four instances
# ----------------------------------------------------------------------------

foreach file [list $part_netlist $top_netlist] {
  if {![file readable $file]} {
    stop "missing netlist $file"
  }
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design bsr_top
foreach instance $partitions {
  set found [get_cells -quiet $instance]
  if {[llength $found] != 1 || [get_property $found ref_name] ne "bsr_part"} {
    stop "$instance is not a linked bsr_part"
  }
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

set parasitics [expr {$top_spef ne ""}]
set ::clock_tree_built $parasitics

# The port budgets count from the mean clock arrival at the top's own
# registers, which sign-off measures with the partitions as timing models.
# Flat, the partitions' registers would join the mean and move the
# reference register (T8: 505.5 ps against the capture register's 456.4 ps
# at SS, where sign-off's lies near 466 ps). Each time the constraints
# source the sign-off command's helper, its register list is therefore
# narrowed to the top's own registers.
proc top_registers_only {args} {
  if {[info procs ::clock_arrival::latencies] eq ""} {
    return
  }
  if {[string match "*u_part*" [info body ::clock_arrival::latencies]]} {
    return
  }
  catch {rename ::clock_arrival::all_latencies ""}
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::all_latencies $skip] {
      dict for {pin corners} $pins {
        if {![string match {u_part[0-3]/*} [sta::get_full_name $pin]]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave top_registers_only

# The port budgets refer to the register nearest the mean clock arrival,
# which the SDC measures as it is read: with the parasitics read first, as
# the sign-off command does, it measures the extracted tree
proc read_parasitics {} {
  global top_spef part_spef partitions
  foreach file [list $top_spef $part_spef] {
    if {![file readable $file]} {
      stop "missing parasitics $file"
    }
  }
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path $instance $part_spef
  }
}
if {$parasitics} {
  read_parasitics
}
foreach file [list constraints/bsr_top/$mode.sdc constraints/bsr_top/scan.sdc] {
  if {![file readable $file]} {
    stop "missing constraints $file"
  }
  read_sdc $file
}

# On-chip variation, as the mode files set it
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The partition's macros have a typical view only, like the top's
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# Parasitics of each level
# ----------------------------------------------------------------------------

# Read again after the SDC, as the sign-off command does, so that its port
# loads are part of the annotation
if {$parasitics} {
  read_parasitics

  # A SPEF whose names miss the netlist leaves nets bare, which reads
  # optimistic. Drivers of nets without loads (unused port bits, spare tie
  # cells) carry no parasitics and are left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      puts "FLAT unannotated net of $name"
      incr bare
    }
  }
  if {![regexp {Found \d+ unannotated drivers} $annotation] || $bare > 0} {
    stop "$bare loaded nets without parasitics"
  }
  puts "FLAT parasitics annotated on every loaded net"
}

# ----------------------------------------------------------------------------
# Clock pins without a clock
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -no_clock -generated_clocks
set setup_text [sta::redirect_string_end]
set unclocked 0
foreach {match count} [regexp -all -inline {There (?:are|is) (\d+) } $setup_text] {
  incr unclocked $count
}
if {$setup_text ne ""} {
  puts $setup_text
  set unclocked [expr {max($unclocked, 1)}]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "FLAT $corner $mode reference register $key"
  }
}

set label [expr {$parasitics ? "extracted" : "placed, no parasitics"}]
set setup_wns [expr {[sta::worst_slack_cmd max]}]
set setup_tns [expr {[sta::total_negative_slack_cmd max]}]
set hold_wns  [expr {[sta::worst_slack_cmd min]}]
set hold_tns  [expr {[sta::total_negative_slack_cmd min]}]
set scale [expr {1e12}]
puts [format "FLAT %-6s %-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps  (%s)" \
  $corner $mode [expr {$setup_wns * $scale}] [expr {$setup_tns * $scale}] \
  [expr {$hold_wns * $scale}] [expr {$hold_tns * $scale}] $label]

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# ----------------------------------------------------------------------------
# Clock latency at the registers
# ----------------------------------------------------------------------------

# Late arrival of the rising clk edge at each register, partitions apart
proc clock_arrival {pin} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {max clk \^ \(clock (prop|ideal)\)} [$path tag]]} {
      set arrival [$path arrival]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

proc report_latency {corner mode} {
  set latency [dict create partition {} top {}]
  foreach pin [get_pins -quiet [all_registers -clock clk -clock_pins]] {
    set group [expr {[regexp {^u_part[0-3]/} [get_full_name $pin]] ? "partition" : "top"}]
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      dict lappend latency $group [expr {$arrival * 1e12}]
    }
  }
  foreach group {partition top} {
    set values [dict get $latency $group]
    if {[llength $values] == 0} {
      puts [format "FLAT %-6s %-6s latency %-9s no clocked registers" $corner $mode $group]
      continue
    }
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    puts [format "FLAT %-6s %-6s latency %-9s %6d registers  mean %7.1f ps  min %7.1f ps  max %7.1f ps" \
      $corner $mode $group [llength $values] [expr {$total / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Before the tree the clocks are ideal, and the arrivals would be those of
# an unbuffered clock net
if {$parasitics} {
  report_latency $corner $mode
} else {
  puts [format "FLAT %-6s %-6s latency   not measured, ideal clocks" $corner $mode]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed 0
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FLAT $corner $mode: negative slack"
  set failed 1
}
if {$unclocked} {
  puts "FLAT $corner $mode: $unclocked clock pins without a clock or generated clocks in error"
  set failed 1
}
puts [expr {$failed ? "FLAT $corner $mode FAIL" : "FLAT $corner $mode PASS"}]
exit $failed
