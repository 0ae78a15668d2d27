# ============================================================================
# shift_hold.tcl
# Shift-mode hold paths from scan_en into the side chains
# ============================================================================

# Inputs: SHIFT_NETLIST (a netlist of bsr_top), SHIFT_VIEWS (the partition's
# views), SHIFT_OUT (the report) and SHIFT_CONSTRAINTS: "shift" reads the
# shift mode as sign-off does, "flow" the flow's constraints, which hold
# repair follows. The netlist is read at FF with ideal clocks. In shift mode
# only the existence of each hold check is judged here, and its slack is
# sign-off's; in the flow's constraints each check must also hold the path
# at its launch edge, less than one core period after it.

set netlist $::env(SHIFT_NETLIST)
set views   $::env(SHIFT_VIEWS)
set out     $::env(SHIFT_OUT)
set mode    $::env(SHIFT_CONSTRAINTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries and netlist
foreach vt {L R SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_FF_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $views/bsr_part_fast.lib
read_verilog $netlist
link_design bsr_top

switch $mode {
  shift {
    # Shift mode, as sign-off reads it
    read_sdc constraints/bsr_top/shift.sdc
    read_sdc constraints/bsr_top/scan.sdc
  }
  flow {
    read_sdc constraints/bsr_top/flow.sdc
  }
  default {
    error "shift_hold: SHIFT_CONSTRAINTS is shift or flow, not $mode"
  }
}
set core_period 889.0

# Endpoints: the test enables of the side domains' clock gates, and the scan
# enables of their registers where the netlist is stitched
set endpoints {}
foreach gate {u_regs.u_hold_gate.u_icg u_tap.u_data_gate.u_icg} {
  set pin [get_pins -quiet "$gate/SE"]
  if {[llength $pin] != 1} {
    error "shift_hold: no test enable pin on $gate"
  }
  lappend endpoints [list gate $gate $pin]
}
# Spare flops hold their scan enable on a tie cell and stay off the chains
proc tied {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

set spares 0
foreach clock {clk_reg tck} {
  foreach register [all_registers -clock $clock -cells] {
    set pin [get_pins -quiet "[get_full_name $register]/SE"]
    if {[llength $pin] != 1} {
      continue
    }
    if {[tied $pin]} {
      incr spares
      continue
    }
    lappend endpoints [list chain_$clock [get_full_name $register] $pin]
  }
}

# One hold path for each endpoint; under the flow's constraints, its hold
# requirement (arrival less slack) within one core period of the launch
set stream [open $out w]
set found 0
set missing 0
set late 0
foreach endpoint $endpoints {
  lassign $endpoint kind name pin
  set paths [find_timing_paths -path_delay min -from [get_ports scan_en] -to $pin]
  if {[llength $paths] == 0} {
    puts $stream [format "%-14s %-60s no hold path" $kind $name]
    incr missing
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set required [expr {$arrival - $slack}]
  set note ""
  if {$mode eq "flow" && $required >= $core_period} {
    set note "  held too late"
    incr late
  }
  puts $stream [format "%-14s %-60s hold slack %8.1f ps, required %10.1f ps%s" \
    $kind $name $slack $required $note]
  incr found
}
puts $stream "tied scan enables (spares) left out: $spares"
puts $stream "constraints $mode, held a core period or more after the launch $late"
puts $stream "endpoints [llength $endpoints], with a hold path $found, without $missing"
close $stream
puts "shift_hold: $mode, [llength $endpoints] endpoints, $found with a hold path from scan_en, $missing without, $late held too late"
if {$missing > 0} {
  error "shift_hold: $missing endpoints have no $mode hold path from scan_en"
}
if {$late > 0} {
  error "shift_hold: $late endpoints are held a core period or more after the launch under the $mode constraints"
}
