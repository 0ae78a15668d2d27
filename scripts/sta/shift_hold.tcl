# ============================================================================
# shift_hold.tcl
# Shift-mode hold paths from scan_en into the side chains
# ============================================================================

# Inputs: SHIFT_NETLIST (a netlist of bsr_top), SHIFT_VIEWS (the partition's
# views) and SHIFT_OUT (the report). The netlist is read at FF with ideal or
# propagated clocks as its SDC says; only the existence of each hold check
# is judged here, and its slack is sign-off's.

set netlist $::env(SHIFT_NETLIST)
set views   $::env(SHIFT_VIEWS)
set out     $::env(SHIFT_OUT)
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

# Shift mode, as sign-off reads it
read_sdc constraints/bsr_top/shift.sdc
read_sdc constraints/bsr_top/scan.sdc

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

# One hold path for each endpoint
set stream [open $out w]
set found 0
set missing 0
foreach endpoint $endpoints {
  lassign $endpoint kind name pin
  set paths [find_timing_paths -path_delay min -from [get_ports scan_en] -to $pin]
  if {[llength $paths] == 0} {
    puts $stream [format "%-14s %-60s no hold path" $kind $name]
    incr missing
  } else {
    set slack [get_property [lindex $paths 0] slack]
    puts $stream [format "%-14s %-60s hold slack %8.1f ps" $kind $name $slack]
    incr found
  }
}
puts $stream "tied scan enables (spares) left out: $spares"
puts $stream "endpoints [llength $endpoints], with a hold path $found, without $missing"
close $stream
puts "shift_hold: [llength $endpoints] endpoints, $found with a hold path from scan_en, $missing without"
if {$missing > 0} {
  error "shift_hold: $missing endpoints have no shift-mode hold path from scan_en"
}
