# ============================================================================
# layout.tcl
# Partition outline, macro stacks and pin edges
# ============================================================================

# ----------------------------------------------------------------------------
# Macros by function
# ----------------------------------------------------------------------------

proc macro_index {inst} {
  regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> index
  return $index
}

set transpose_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend transpose_macros $inst
  }
}
set transpose_macros [lsort -command {apply {{a b} {
  expr {[macro_index $a] - [macro_index $b]}
}}} $transpose_macros]

set row_reverse    [$block findInst u_row_anticausal.u_reverse.u_macro]
set column_reverse [$block findInst u_col_anticausal.u_reverse.u_macro]
set previous       [$block findInst u_resample.u_previous.u_macro]

if {[llength $transpose_macros] != 8 || $row_reverse eq "NULL" \
    || $column_reverse eq "NULL" || $previous eq "NULL"} {
  error "partition macros not found as expected"
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]]
}

lassign [master_size [lindex $transpose_macros 0]] stack_width transpose_height
lassign [master_size $row_reverse] reverse_width row_reverse_height
lassign [master_size $column_reverse] reverse_width column_reverse_height
lassign [master_size $previous] reverse_width previous_height

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The stacks fill the core's height, so that every free row reaches either
# a logic region or the channel. The channel is 14 um of rows plus the 2 um
# row halo on each side, because shorter rows beside a macro get no tap.
set macro_halo    2.0
set channel_width [snap [expr {14.0 + 2 * $macro_halo}] $site_width]
# The macros' lowest pins lie 0.1 um from their south edge, where an
# abutting neighbour's obstruction broke M4 spacing at the router: two rows
# stand between stacked macros.
set stack_gap     [expr {2 * $row_height}]
set stack_height  [expr {4 * $transpose_height + 3 * $stack_gap}]
set core_height   [snap $stack_height $row_height]
set core_width    [snap [expr {$core_area / $core_height}] $site_width]

set block_width [expr {2 * $reverse_width + 2 * $stack_width + $channel_width + 3 * $site_width}]

# West holds the row pass and east the column pass and resampler; the rest
# is shared, so the free width is split in proportion to the logic areas.
set west_area  0.0
set east_area  0.0
set other_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  switch -glob -- [$inst getName] {
    u_row_*      { set west_area [expr {$west_area + $area}] }
    u_col_*      -
    u_resample.* { set east_area [expr {$east_area + $area}] }
    u_transpose.* { }
    default      { set other_area [expr {$other_area + $area}] }
  }
}
set west_share [expr {($west_area + $other_area / 2) / ($west_area + $east_area + $other_area)}]
set west_width [snap [expr {($core_width - $block_width) * $west_share}] $site_width]

puts [format "Core          %8.3f x %8.3f um" $core_width $core_height]
puts [format "West region   %8.3f um (%.0f%% of the free width)" $west_width [expr {100 * $west_share}]]
puts [format "Channel       %8.3f um" $channel_width]

if {$west_width < 14.0 + $macro_halo || $core_width - $west_width - $block_width < 14.0 + $macro_halo} {
  error "a logic region is narrower than a tapped row"
}

# The margin keeps the edge rails and their vias inside the die
set margin      1.08
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# fakeram pins are on the left edge, so the west stack is mirrored to face
# the channel. The reversal macros stand back to back with the stacks.
set x_row_reverse [expr {$margin + $west_width}]
set x_west_stack  [expr {$margin + [snap [expr {$west_width + $reverse_width}] $site_width]}]
set x_east_stack  [expr {$margin + [snap [expr {$x_west_stack - $margin + $stack_width + $channel_width}] $site_width]}]
set x_column_side [expr {$margin + [snap [expr {$x_east_stack - $margin + $stack_width}] $site_width]}]

# Tile buffer 0 in the west stack, buffer 1 in the east, macro 0 south
foreach inst $transpose_macros {
  set index [macro_index $inst]
  set y [expr {$margin + ($index % 4) * ($transpose_height + $stack_gap)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x_west_stack $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $x_east_stack $y] -orientation R0
  }
}

# Row reversal faces the row pass; column reversal and previous column face
# the column pass, the previous-column macro next to the result pins
place_macro -macro_name [$row_reverse getName] -location [list $x_row_reverse $margin] -orientation R0
place_macro -macro_name [$previous getName] -location [list $x_column_side $margin] -orientation MY
set y_column_reverse [expr {[[$previous getBBox] yMax] / 1e3 + $stack_gap}]
place_macro -macro_name [$column_reverse getName] \
  -location [list $x_column_side $y_column_reverse] -orientation MY

foreach inst [concat $transpose_macros [list $row_reverse $column_reverse $previous]] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Signal pins on M4, four tracks apart, counted from the south corner
set pin_pitch 0.192
set pin_start 2.016

proc place_pins_along {names edge start} {
  global die_width pin_pitch
  set x [expr {$edge eq "west" ? 0 : $die_width}]
  set y $start
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.024 0.024} \
      -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
  }
  return $y
}

proc port_bits {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pixels west, at the south end
place_pins_along [concat pix_valid pix_ready [port_bits pix_data*]] west $pin_start

# Results, grant, BIST and test east, at the south end
set east_pins [concat res_valid res_grant [port_bits res_data*] \
  mbist_en mbist_write mbist_read mbist_data [port_bits mbist_addr*] [port_bits mbist_fail*] \
  scan_en test_mode [port_bits scan_in*] [port_bits scan_out*]]
place_pins_along $east_pins east $pin_start

# Clock at the middle of the east edge, reset beside it
set y_clock [snap [expr {$die_height / 2}] 0.048]
place_pins_along {clk} east $y_clock
place_pins_along {rst_n} east [expr {$y_clock - 4 * $pin_pitch}]
