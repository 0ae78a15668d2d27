# ============================================================================
# corners.tcl
# Slow and fast corners in one session
# ============================================================================

# Setup is repaired at SS and hold at SS and FF. The macros have one
# typical view, which both corners read.
proc read_corners {} {
  global lib_dir macro_cells platform_dir level
  source $platform_dir/liberty_suppressions.tcl
  # The kit's FF views of a few RVT XOR, XNOR and half-adder cells carry
  # arcs that their SS views lack. Those arcs are not mapped across the
  # corners, and single-corner sign-off reads every arc.
  suppress_message STA 1111
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {L R SL} {
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    foreach macro $macro_cells {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    if {$level eq "bsr_top"} {
      read_liberty -corner $corner $::part_views/bsr_part_${corner}.lib
    }
  }
}

proc load_stage_corners {odb_file} {
  global sdc_file level
  read_db $odb_file
  source flow/$level/layers.tcl
  read_corners
  read_sdc $sdc_file
  set_flow_rc
  set_flow_dont_use
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

proc corner_slack {corner min_max} {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
  return [list $worst $total]
}

proc report_corner_slack {label} {
  set text ""
  foreach {corner min_max check} {slow max setup slow min hold fast min hold} {
    lassign [corner_slack $corner $min_max] worst total
    append text [format "%-24s %-6s %-5s WNS %8.1f ps  TNS %10.1f ps\n" \
      $label $check $corner $worst $total]
  }
  return $text
}
