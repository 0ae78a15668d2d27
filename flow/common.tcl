# ============================================================================
# common.tcl
# Libraries, corners and settings shared by every stage
# ============================================================================

set level        $::env(FLOW_LEVEL)
set sdc_file     $::env(FLOW_SDC)
set build_dir    build/$level
set scratch_dir  build/flow_scratch/$level
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

set_thread_count $::env(FLOW_THREADS)

# The top is placed on the partition's placed views and finished on its
# routed ones
if {![info exists ::part_views]} {
  set ::part_views build/bsr_part/views
}
file mkdir $build_dir/reports $scratch_dir

# Macros by level
if {$level eq "bsr_part"} {
  set macro_cells {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
} else {
  set macro_cells {fakeram_256x128}
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc read_physical {} {
  global lef_dir macro_cells level
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_cells {
    read_lef $lef_dir/$macro.lef
  }
  if {$level eq "bsr_top"} {
    read_lef $::part_views/bsr_part.lef
  }
}

# ----------------------------------------------------------------------------
# Timing views, one corner a session
# ----------------------------------------------------------------------------

proc read_timing {{corner slow}} {
  global lib_dir macro_cells level platform_dir
  source $platform_dir/liberty_suppressions.tcl
  set tag [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {L R SL} {
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach macro $macro_cells {
    read_liberty $lib_dir/$macro.lib
  }
  if {$level eq "bsr_top"} {
    read_liberty $::part_views/bsr_part_${corner}.lib
  }
}

# ----------------------------------------------------------------------------
# Parasitic estimates and cell choice
# ----------------------------------------------------------------------------

proc set_flow_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # Clock trunks run on M5, far below the platform's clock wire estimate
  set_wire_rc -clock -layer M5
}

proc set_flow_dont_use {} {
  # Fractional drives and the flop without a scan twin stay out
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}]
}

# ----------------------------------------------------------------------------
# Electrical repair at the top
# ----------------------------------------------------------------------------

# The flow holds test_mode at 0, and the resizer leaves a net under case
# analysis as it is: at the top the test_mode net runs about 390 um from
# its port buffer (run T2: 627 ps of slew after routing, against 320). The
# repair therefore runs with the case lifted, and with a margin for the
# routes' detours (run T2's routed slews were up to 3 times further over
# the limit than at global route). Small buffers whose nets span more than
# 100 um are then sized up to BUFx6f of their own threshold voltage: in T6
# eight BUFx2 repair buffers on the spine drove 160 to 220 um to the
# partitions' pix_data pins and two scan input buffers about 145 um, and
# routed they reached 323 to 385 ps at SS. Spans are measured between pin
# shapes; T6's rule measured them between cell origins, which for a
# partition is its corner, and sized none.
proc pin_centre {shape} {
  set box [$shape getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_span_um {net} {
  set xs {}
  set ys {}
  foreach shape [concat [$net getITerms] [$net getBTerms]] {
    lassign [pin_centre $shape] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

proc repair_top_electrical {} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports test_mode]
  set db [ord::get_db]
  set sized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx(2|3|4|4f)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set span [net_span_um $net]
    if {$span > 100.0} {
      $inst swapMaster [$db findMaster BUFx6f_ASAP7_75t_$vt]
      lappend sized [format "%s %s %.0f um" [$inst getName] $master $span]
    }
  }
  puts "Buffers sized up to BUFx6f for spans over 100 um: [llength $sized]"
  foreach line $sized {
    puts "  $line"
  }
}

# ----------------------------------------------------------------------------
# Stage entry and exit
# ----------------------------------------------------------------------------

proc load_stage {odb_file} {
  global sdc_file level
  read_db $odb_file
  source flow/$level/layers.tcl
  read_timing slow
  read_sdc $sdc_file
  set_flow_rc
  set_flow_dont_use
}

proc finish_stage {odb_file} {
  write_db $odb_file
  puts "FLOW STAGE DONE [file tail $odb_file]"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Plain flops with a scan twin, except the reset synchronizers. Flops with
# an asynchronous clear (the TAP's) have no twin and stay off the chains.
proc is_scan_candidate {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF[HL]QNx[123]_ASAP7_75t_} $master]} {
    return 0
  }
  return [expr {![string match *rst_sync* [$inst getName]]}]
}
