# ============================================================================
# reports.tcl
# Cell, threshold voltage and path reports
# ============================================================================

# Standard cells by threshold voltage, taps and fillers aside
proc report_vt_share {} {
  set block [ord::get_db_block]
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set text [format "%-16s %8d" "Standard cells" $total]
  foreach vt {L R SL} {
    append text [format "\n%-16s %8d %6.1f %%" "  ${vt}VT" [dict get $counts $vt] \
      [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
  }
  return $text
}

# Worst setup paths: slack, arrival and logic cells after the startpoint
proc report_path_summary {count} {
  set text [format "%8s %8s %6s  %s" "slack" "arrival" "depth" "startpoint -> endpoint"]
  set path_ends [find_timing_paths -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $path_ends {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set pins [lreverse [$path pins]]
    set depth 0
    foreach pin [lrange $pins [expr {[lsearch -exact $pins $start] + 1}] end] {
      if {[get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    append text [format "\n%8.1f %8.1f %6d  %s -> %s" \
      [expr {[$path_end slack] * 1e12}] [expr {[$path_end data_arrival_time] * 1e12}] \
      $depth [get_full_name $start] [get_full_name [lindex $pins end]]]
  }
  return $text
}
