# ============================================================================
# hold_loss.tcl
# Hold classes, hold cells and losses between stages
# ============================================================================

# Each argument is a table prefix of scripts/sta/hold_classes.tcl (its
# HOLD_OUT folder and HOLD_TAG). A loss is the slack at the first reading
# less the slack at the second. It splits into a clock part (capture less
# launch arrival, less the pessimism removed), a data part (launch to
# endpoint) and a check part (library hold time), where the worst path
# keeps its startpoint.

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc read_rows {file} {
  set stream [open $file]
  set header [split [gets $stream] \t]
  set rows {}
  while {[gets $stream line] >= 0} {
    set row {}
    foreach key $header value [split $line \t] {
      lappend row $key $value
    }
    lappend rows $row
  }
  close $stream
  return $rows
}

proc by_endpoint {rows} {
  set found [dict create]
  foreach row $rows {
    dict set found [dict get $row endpoint] $row
  }
  return $found
}

proc known {args} {
  foreach value $args {
    if {$value eq "-" || $value eq ""} {
      return 0
    }
  }
  return 1
}

# Capture less launch arrival, less the pessimism removed
proc skew_of {row} {
  set skew ""
  dict with row {
    if {![known $launch_ps $capture_ps $crpr_ps]} {
      return ""
    }
    set skew [expr {$capture_ps - $launch_ps - $crpr_ps}]
  }
  # A capture on the other edge or a later cycle is no skew
  expr {abs($skew) < 1000 ? $skew : ""}
}

# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------

proc mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc quantile {values fraction} {
  if {[llength $values] == 0} {
    return ""
  }
  set sorted [lsort -real $values]
  lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}

proc number {value {digits 1}} {
  if {$value eq ""} {
    return -
  }
  format "%.${digits}f" $value
}

# Rows of equal width, the first as a header, ruled as a simple table
proc print_table {rows} {
  set widths {}
  foreach row $rows {
    set index 0
    foreach cell $row {
      set width [string length $cell]
      if {$index >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $index]} {
        lset widths $index $width
      }
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  puts $rule
  set first 1
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-${width}s" $cell]
    }
    puts [string trimright [join $cells " "]]
    if {$first} {
      puts $rule
      set first 0
    }
  }
  puts $rule
}

proc class_order {classes} {
  set order {
    "scan Q to SI, one leaf" "scan Q to SI, ungated to ungated"
    "scan Q to SI, ungated to gated" "scan Q to SI, gated to ungated"
    "scan Q to SI, gated to gated" "input port to register"
    "register to SRAM inputs" "register to register, ungated"
    "register to register, gated" "partition pins" "clock gate enables"
    "clk_reg and tck" "output ports"
  }
  set result [lmap class $order {expr {$class in $classes ? $class : [continue]}}]
  foreach class [lsort $classes] {
    if {$class ni $result} {
      lappend result $class
    }
  }
  return $result
}

# ============================================================================
# Classes before repair and the hold cells spent on them
# ============================================================================

proc hold_cell_shares {file endpoints skip} {
  set shares [dict create]
  foreach row [read_rows $file] {
    set cell [dict get $row cell]
    if {[dict exists $skip $cell]} {
      continue
    }
    set reached [split [dict get $row endpoints] ,]
    if {[llength $reached] == 0} {
      dict incr shares "no endpoint" 1
      continue
    }
    foreach end $reached {
      set class "no hold check"
      if {[dict exists $endpoints $end]} {
        set class [dict get $endpoints $end class]
      }
      set share [expr {1.0 / [llength $reached]}]
      if {[dict exists $shares $class]} {
        dict set shares $class [expr {[dict get $shares $class] + $share}]
      } else {
        dict set shares $class $share
      }
    }
  }
  return $shares
}

proc report_classes {before tree groute} {
  set endpoints [by_endpoint [read_rows $before.endpoints.tsv]]
  set tree_cells [dict create]
  foreach row [read_rows $tree.holdcells.tsv] {
    dict set tree_cells [dict get $row cell] 1
  }
  set tree_shares [hold_cell_shares $tree.holdcells.tsv $endpoints {}]
  set route_shares [hold_cell_shares $groute.holdcells.tsv $endpoints $tree_cells]

  # Mean of early and late arrival at each register
  set mid [dict create]
  foreach sink [read_rows $before.sinks.tsv] {
    dict with sink {
      if {[known $early_ps $late_ps]} {
        dict set mid [file dirname $clock_pin] [expr {($early_ps + $late_ps) / 2.0}]
      }
    }
  }

  set slacks [dict create]
  set skews [dict create]
  set differences [dict create]
  dict for {end row} $endpoints {
    set class [dict get $row class]
    dict lappend slacks $class [dict get $row slack_ps]
    set skew [skew_of $row]
    if {$skew ne ""} {
      dict lappend skews $class $skew
    }
    set launch_inst [file dirname [dict get $row startpoint]]
    set capture_inst [file dirname $end]
    if {[dict exists $mid $launch_inst] && [dict exists $mid $capture_inst]} {
      dict lappend differences $class [expr {[dict get $mid $capture_inst] - [dict get $mid $launch_inst]}]
    }
  }
  set classes [lsort -unique [concat [dict keys $slacks] [dict keys $tree_shares] [dict keys $route_shares]]]

  set rows [list {class endpoints "below 0" "below 15" "worst ps" "mean ps" "tree cells" \
    "route cells" "skew mean" "skew min" "skew max" "arrival difference"}]
  set totals {0 0 0 0.0 0.0}
  foreach class [class_order $classes] {
    set values [expr {[dict exists $slacks $class] ? [dict get $slacks $class] : {}}]
    set below_zero [llength [lmap value $values {expr {$value < 0 ? 1 : [continue]}}]]
    set below_margin [llength [lmap value $values {expr {$value < 15 ? 1 : [continue]}}]]
    set tree_count [expr {[dict exists $tree_shares $class] ? [dict get $tree_shares $class] : 0}]
    set route_count [expr {[dict exists $route_shares $class] ? [dict get $route_shares $class] : 0}]
    set class_skews [expr {[dict exists $skews $class] ? [dict get $skews $class] : {}}]
    set class_differences [expr {[dict exists $differences $class] ? [dict get $differences $class] : {}}]
    lappend rows [list $class [llength $values] $below_zero $below_margin \
      [number [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]] \
      [number [mean $values]] [number $tree_count 0] [number $route_count 0] \
      [number [mean $class_skews]] [number [quantile $class_skews 0]] [number [quantile $class_skews 1]] \
      [number [mean $class_differences]]]
    lassign $totals all zero margin trees routes
    set totals [list [expr {$all + [llength $values]}] [expr {$zero + $below_zero}] \
      [expr {$margin + $below_margin}] [expr {$trees + $tree_count}] [expr {$routes + $route_count}]]
  }
  lassign $totals all zero margin trees routes
  lappend rows [list all $all $zero $margin - - [number $trees 0] [number $routes 0] - - - -]
  print_table $rows
}

# ============================================================================
# Loss from one stage to another
# ============================================================================

proc loss_parts {from to} {
  set loss [expr {[dict get $from slack_ps] - [dict get $to slack_ps]}]
  set clock ""
  set data ""
  set check ""
  set skew_from [skew_of $from]
  set skew_to [skew_of $to]
  if {$skew_from ne "" && $skew_to ne "" && [known [dict get $from data_ps] [dict get $to data_ps]]
      && [dict get $from startpoint] eq [dict get $to startpoint]} {
    set clock [expr {$skew_to - $skew_from}]
    set data [expr {[dict get $from data_ps] - [dict get $to data_ps]}]
    set check [expr {[dict get $to hold_time_ps] - [dict get $from hold_time_ps]}]
  }
  list $loss $clock $data $check
}

proc loss_table {pairs classes_of} {
  set rows [list {class endpoints "mean loss" "worst loss" "p95 loss" "mean clock" \
    "mean data" "mean check" "clock at worst" "data at worst" "start changed"}]
  set classes [lsort -unique [lmap pair $pairs {class_of [lindex $pair 0] $classes_of}]]
  foreach class [class_order $classes] {
    set losses {}
    set clocks {}
    set datas {}
    set checks {}
    set worst ""
    set worst_parts {"" ""}
    set moved 0
    foreach pair $pairs {
      lassign $pair from to
      if {[class_of $from $classes_of] ne $class} {
        continue
      }
      lassign [loss_parts $from $to] loss clock data check
      lappend losses $loss
      if {$clock ne ""} {
        lappend clocks $clock
        lappend datas $data
        lappend checks $check
      }
      if {$worst eq "" || $loss > $worst} {
        set worst $loss
        set worst_parts [list $clock $data]
      }
      if {[dict get $from startpoint] ne [dict get $to startpoint]} {
        incr moved
      }
    }
    lappend rows [list $class [llength $losses] [number [mean $losses]] [number $worst] \
      [number [quantile $losses 0.95]] [number [mean $clocks]] [number [mean $datas]] \
      [number [mean $checks]] [number [lindex $worst_parts 0]] [number [lindex $worst_parts 1]] $moved]
  }
  print_table $rows
}

# Class of an endpoint from a table of its own, such as the one before repair
proc class_of {row classes_of} {
  set end [dict get $row endpoint]
  if {[dict exists $classes_of $end]} {
    return [dict get $classes_of $end class]
  }
  return [dict get $row class]
}

proc report_loss {from_prefix to_prefix near class_prefix} {
  set classes_of [dict create]
  if {$class_prefix ne ""} {
    set classes_of [by_endpoint [read_rows $class_prefix.endpoints.tsv]]
  }
  set from_rows [by_endpoint [read_rows $from_prefix.endpoints.tsv]]
  set to_rows [by_endpoint [read_rows $to_prefix.endpoints.tsv]]
  set pairs {}
  set near_pairs {}
  dict for {end to} $to_rows {
    if {![dict exists $from_rows $end]} {
      continue
    }
    set from [dict get $from_rows $end]
    lappend pairs [list $from $to]
    if {[dict get $from slack_ps] < $near} {
      lappend near_pairs [list $from $to]
    }
  }
  puts "Endpoints in both: [llength $pairs] ([dict size $from_rows] and [dict size $to_rows])"
  puts "\nAll endpoints"
  loss_table $pairs $classes_of
  puts "\nEndpoints under $near ps at the first stage"
  loss_table $near_pairs $classes_of

  puts "\nWorst endpoints at the second stage"
  set ranked [lsort -real -index 1 [lmap pair $pairs {
    list $pair [dict get [lindex $pair 1] slack_ps]
  }]]
  set rows [list {endpoint class from to loss clock data check "launch from" "launch to" \
    "capture from" "capture to"}]
  foreach item [lrange $ranked 0 29] {
    lassign [lindex $item 0] from to
    lassign [loss_parts $from $to] loss clock data check
    lappend rows [list [dict get $to endpoint] [class_of $from $classes_of] [dict get $from slack_ps] \
      [dict get $to slack_ps] [number $loss] [number $clock] [number $data] [number $check] \
      [dict get $from launch_ps] [dict get $to launch_ps] [dict get $from capture_ps] \
      [dict get $to capture_ps]]
  }
  print_table $rows
}

# ============================================================================
# Paths pin by pin
# ============================================================================

proc read_paths {file} {
  set paths [dict create]
  set key ""
  foreach row [read_rows $file] {
    dict with row {
      if {$section eq "pair"} {
        set key [list $pin $cell]
        dict set paths $key {}
        continue
      }
      if {$section eq "missing" || $key eq ""} {
        continue
      }
      dict lappend paths $key [list $section $pin $incr_ps]
    }
  }
  return $paths
}

# Rows of one path as {part pin increment}. A clock pin on both the launch
# and the capture path is common to them and moves no skew; it is counted
# on the launch side. A row at a cell's input holds the wire before it, one
# at its output the cell's own delay.
proc path_parts {rows} {
  set launch_pins [lmap row $rows {expr {[lindex $row 0] eq "launch" ? [lindex $row 1] : [continue]}}]
  set capture_pins [lmap row $rows {expr {[lindex $row 0] eq "capture" ? [lindex $row 1] : [continue]}}]
  set parts {}
  set previous ""
  foreach row $rows {
    lassign $row section pin incr
    if {$section ni {launch data capture}} {
      set previous ""
      continue
    }
    set inst [file dirname $pin]
    set kind [expr {$inst ne "." && $inst eq $previous ? "cell" : "wire"}]
    set previous $inst
    set part $section
    if {$section ne "data" && $pin in $launch_pins && $pin in $capture_pins} {
      set part [expr {$section eq "launch" ? "common" : "common_capture"}]
    }
    lappend parts [list $part $kind $pin $incr]
  }
  return $parts
}

proc part_sums {rows} {
  set sums [dict create]
  foreach name {launch common common_capture capture data} {
    foreach kind {wire cell} {
      dict set sums $name,$kind 0.0
    }
  }
  dict set sums launch,stages 0
  dict set sums capture,stages 0
  foreach item [path_parts $rows] {
    lassign $item part kind pin incr
    dict set sums $part,$kind [expr {[dict get $sums $part,$kind] + $incr}]
    if {$kind eq "cell" && $part in {launch capture}} {
      dict incr sums $part,stages
    }
  }
  foreach row $rows {
    lassign $row section pin incr
    if {$section eq "check"} {
      dict set sums $pin $incr
    } elseif {$section eq "slack"} {
      dict set sums slack $incr
    }
  }
  foreach name {clock_reconvergence_pessimism library_hold_time} {
    if {![dict exists $sums $name]} {
      dict set sums $name 0.0
    }
  }
  return $sums
}

# Slack lost from one reading to the other, as the sum of its parts: the
# capture clock's own branch, the launch clock's own branch, the common
# trunk with its pessimism removal, the data path and the hold time. The
# branches' cell counts follow.
proc path_loss {from to} {
  set delta [dict create]
  dict for {key value} $to {
    dict set delta $key [expr {$value - [dict get $from $key]}]
  }
  dict with delta {
    list [expr {-$slack}] ${capture,wire} ${capture,cell} [expr {-${launch,wire}}] [expr {-${launch,cell}}] \
      [expr {${common_capture,wire} + ${common_capture,cell} - ${common,wire} - ${common,cell} \
        + $clock_reconvergence_pessimism}] \
      [expr {-${data,wire}}] [expr {-${data,cell}}] $library_hold_time \
      [dict get $to launch,stages] [dict get $to capture,stages]
  }
}

proc report_paths {from_prefix to_prefix {class_prefix ""}} {
  set from_paths [read_paths $from_prefix.paths.tsv]
  set to_paths [read_paths $to_prefix.paths.tsv]
  set classes_of [by_endpoint [read_rows [expr {$class_prefix ne "" ? $class_prefix : $to_prefix}].endpoints.tsv]]
  set header {loss "capture wires" "capture cells" "launch wires" "launch cells" "trunk and CRPR" \
    "data wires" "data cells" "hold time" "launch stages" "capture stages"}
  set rows [list [list endpoint class "slack from" "slack to" {*}$header]]
  set by_class [dict create]
  set changes [dict create]
  dict for {key to_rows} $to_paths {
    if {![dict exists $from_paths $key]} {
      continue
    }
    set from_rows [dict get $from_paths $key]
    set from_sums [part_sums $from_rows]
    set to_sums [part_sums $to_rows]
    if {![dict exists $from_sums slack] || ![dict exists $to_sums slack]} {
      continue
    }
    set end [lindex $key 1]
    set class [expr {[dict exists $classes_of $end] ? [dict get $classes_of $end class] : "other"}]
    set parts [path_loss $from_sums $to_sums]
    dict lappend by_class $class $parts
    lappend rows [list $end $class [number [dict get $from_sums slack]] [number [dict get $to_sums slack]] \
      {*}[lmap value $parts {number $value}]]

    # Each pin's own change
    set from_incr [dict create]
    foreach item [path_parts $from_rows] {
      lassign $item part kind pin incr
      dict set from_incr $part,$pin $incr
    }
    foreach item [path_parts $to_rows] {
      lassign $item part kind pin incr
      if {$part ni {launch capture data} || ![dict exists $from_incr $part,$pin]} {
        continue
      }
      dict lappend changes [list $part $pin] [expr {$incr - [dict get $from_incr $part,$pin]}]
    }
  }
  puts "Paths in both: [expr {[llength $rows] - 1}]. Each part is the slack that it took, in ps."
  set class_rows [list [list class paths {*}$header]]
  foreach class [class_order [dict keys $by_class]] {
    set items [dict get $by_class $class]
    set means {}
    for {set index 0} {$index < [llength $header]} {incr index} {
      lappend means [number [mean [lmap item $items {lindex $item $index}]]]
    }
    lappend class_rows [concat [list $class [llength $items]] $means]
  }
  print_table $class_rows
  puts ""
  print_table [concat [lrange $rows 0 0] [lrange [lsort -real -index 3 [lrange $rows 1 end]] 0 39]]

  # Worst path at the second reading, pin by pin
  set worst_key ""
  dict for {key to_rows} $to_paths {
    if {![dict exists $from_paths $key]} {
      continue
    }
    set slack [dict get [part_sums $to_rows] slack]
    if {$worst_key eq "" || $slack < $worst_slack} {
      set worst_key $key
      set worst_slack $slack
    }
  }
  if {$worst_key ne ""} {
    puts "\nWorst path, [lindex $worst_key 0] to [lindex $worst_key 1]"
    set from_incr [dict create]
    foreach item [path_parts [dict get $from_paths $worst_key]] {
      lassign $item part kind pin incr
      dict set from_incr $part,$pin $incr
    }
    set rows [list {part kind pin from to added}]
    foreach item [path_parts [dict get $to_paths $worst_key]] {
      lassign $item part kind pin incr
      set before [expr {[dict exists $from_incr $part,$pin] ? [dict get $from_incr $part,$pin] : ""}]
      lappend rows [list $part $kind $pin [number $before 2] [number $incr 2] \
        [number [expr {$before eq "" ? "" : $incr - $before}] 2]]
    }
    print_table $rows
  }

  foreach kind {launch capture data} {
    set ranked {}
    dict for {id values} $changes {
      if {[lindex $id 0] ne $kind} {
        continue
      }
      set total [tcl::mathop::+ 0.0 {*}$values]
      lappend ranked [list [lindex $id 1] [llength $values] [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {abs($total)}]]
    }
    puts "\nLargest changes on $kind pins (delay added, ps), by the sum over the paths"
    set rows [list {pin paths mean min max}]
    foreach item [lrange [lsort -real -decreasing -index 5 $ranked] 0 24] {
      lassign $item pin count average low high
      lappend rows [list $pin $count [number $average 2] [number $low 2] [number $high 2]]
    }
    print_table $rows
  }
}

# ============================================================================
# Scan hops
# ============================================================================

proc histogram_row {label values edges} {
  set counts [lrepeat [expr {[llength $edges] + 1}] 0]
  foreach value $values {
    set bin 0
    foreach edge $edges {
      if {$value >= $edge} {
        incr bin
      }
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  concat [list $label [llength $values]] $counts
}

proc report_scan {prefix} {
  set rows [read_rows $prefix.endpoints.tsv]
  set mid [dict create]
  foreach sink [read_rows $prefix.sinks.tsv] {
    dict with sink {
      if {[known $early_ps $late_ps]} {
        dict set mid [file dirname $clock_pin] [expr {($early_ps + $late_ps) / 2.0}]
      }
    }
  }

  # Successor of each flop along its chain, and the chains' heads
  set next [dict create]
  set hop [dict create]
  set heads {}
  foreach row $rows {
    dict with row {
      if {[lindex [split $endpoint /] end] ne "SI"} {
        continue
      }
      set to [file dirname $endpoint]
      if {[regexp {/(Q|QN)$} $startpoint]} {
        set from [file dirname $startpoint]
        dict set next $from $to
        dict set hop $to $row
      } else {
        lappend heads [list $startpoint $to]
      }
    }
  }

  set chains [list {chain head flops hops "one leaf" "across leaves" "ungated to gated" \
    "gated to ungated" "gated to gated" "ungated to ungated"}]
  set same_values {}
  set cross_values {}
  set same_mid {}
  set cross_mid {}
  set same_slack {}
  set cross_slack {}
  foreach head [lsort -dictionary -index 0 $heads] {
    lassign $head port flop
    set counts [dict create same 0 cross 0 ug 0 gu 0 gg 0 uu 0]
    set flops 1
    set current $flop
    set visited [dict create $current 1]
    while {[dict exists $next $current]} {
      set following [dict get $next $current]
      if {[dict exists $visited $following]} {
        break
      }
      dict set visited $following 1
      set row [dict get $hop $following]
      incr flops
      set skew [skew_of $row]
      set difference ""
      if {[dict exists $mid $following] && [dict exists $mid $current]} {
        set difference [expr {[dict get $mid $following] - [dict get $mid $current]}]
      }
      dict with row {
        if {$launch_leaf eq $capture_leaf} {
          dict incr counts same
          lappend same_values $skew
          lappend same_mid $difference
          lappend same_slack $slack_ps
        } else {
          dict incr counts cross
          lappend cross_values $skew
          lappend cross_mid $difference
          lappend cross_slack $slack_ps
          set kind [expr {$launch_gate eq "-" ? "u" : "g"}][expr {$capture_gate eq "-" ? "u" : "g"}]
          dict incr counts $kind
        }
      }
      set current $following
    }
    dict with counts {
      lappend chains [list $port $flop $flops [expr {$flops - 1}] $same $cross $ug $gu $gg $uu]
    }
  }
  print_table $chains

  set edges {-20 -10 -5 0 5 10 20 40}
  puts "\nClock arrival at FF, capture less launch (ps), by hop"
  set header [list hops count "< -20" "-20 to -10" "-10 to -5" "-5 to 0" "0 to 5" "5 to 10" \
    "10 to 20" "20 to 40" ">= 40"]
  print_table [list $header \
    [histogram_row "one leaf, mid arrivals" [lsearch -all -inline -not $same_mid {}] $edges] \
    [histogram_row "across, mid arrivals" [lsearch -all -inline -not $cross_mid {}] $edges] \
    [histogram_row "one leaf, late less early, less CRPR" [lsearch -all -inline -not $same_values {}] $edges] \
    [histogram_row "across, late less early, less CRPR" [lsearch -all -inline -not $cross_values {}] $edges]]
  set rows [list {hops "min" "p10" "median" "p90" "max" "mean" "mean slack"}]
  foreach {label values slacks} [list "one leaf, mid" $same_mid $same_slack "across, mid" $cross_mid $cross_slack \
      "one leaf, hold skew" $same_values $same_slack "across, hold skew" $cross_values $cross_slack] {
    set values [lsearch -all -inline -not $values {}]
    lappend rows [list $label [number [quantile $values 0]] [number [quantile $values 0.1]] \
      [number [quantile $values 0.5]] [number [quantile $values 0.9]] [number [quantile $values 1]] \
      [number [mean $values]] [number [mean $slacks]]]
  }
  print_table $rows
}

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

# A loss's endpoints are split by the classes of a third table when one is
# given, such as the one before repair, so that every reading uses the same
set arguments [lassign $argv mode]
switch -- $mode {
  classes {
    report_classes {*}$arguments
  }
  loss {
    lassign $arguments from to near classes
    report_loss $from $to [expr {$near eq "" ? 30 : $near}] $classes
  }
  paths {
    report_paths {*}$arguments
  }
  scan {
    report_scan {*}$arguments
  }
  default {
    puts stderr "usage: hold_loss.tcl classes BEFORE TREE ROUTE | loss FROM TO \[NEAR_PS \[CLASSES\]\]\
      | paths FROM TO \[CLASSES\] | scan TABLE"
    exit 1
  }
}
