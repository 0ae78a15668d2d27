# ============================================================================
# layout.tcl
# Top outline, partitions, spine macros and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Partitions and captured-image macros
# ----------------------------------------------------------------------------

proc slot_index {inst} {
  regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> index
  return $index
}

set partitions {}
set slots {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    bsr_part        { lappend partitions $inst }
    fakeram_256x128 { lappend slots $inst }
  }
}
if {[llength $partitions] != 4 || [llength $slots] != 8} {
  error "top macros not found as expected"
}
set slots [lsort -command {apply {{a b} {
  expr {[slot_index $a] - [slot_index $b]}
}}} $slots]

set part_master [[lindex $partitions 0] getMaster]
set part_width  [expr {[$part_master getWidth] / 1e3}]
set part_height [expr {[$part_master getHeight] / 1e3}]
set slot_master [[lindex $slots 0] getMaster]
set slot_width  [expr {[$slot_master getWidth] / 1e3}]
set slot_height [expr {[$slot_master getHeight] / 1e3}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Plain channels: the outer margins carry the partitions' input lanes to
# their west and east edges, the middle channel carries the lanes, register
# and test ports between spine and die edge, and a narrow gap beside each
# partition reaches its clock pin past the spine macros.
set margin         1.08
# Rows stop this far from every macro and partition (the tap step's halo)
set macro_halo     2.0

set outer_channel  5.40
set end_channel    5.40
set middle_channel 9.72
set side_gap       2.16

set core_height [snap [expr {2 * $part_height + $middle_channel + 2 * $end_channel}] $row_height]

# The spine holds the top's own cells at the partition's utilization and
# the eight macros at their footprint with the row halo, and at least one
# tapped row between the columns. Release 1.2's estimate counted the macros
# at 53% as well, as if they needed room for buffers and routing beside
# them; on the mended RTL it asked for 90.504 um, while trial placement
# T26p of the same netlist on the frozen spine filled its rows to about 26%
# with setup met (release 1.2 run records, section 10). The outline is frozen at
# release 1.1's (337.176 x 366.66 um), whose spine is 1,674 sites wide: the
# width from the cell area, which follows each synthesis, is only a floor,
# and the stage stops if the cells need more than the frozen spine.
set slot_area   [expr {8 * ($slot_width + 2 * $macro_halo) * ($slot_height + 2 * $macro_halo)}]
set spine_need  [expr {($slot_area + $cell_area / $target_utilization) / $core_height}]
set spine_need  [expr {max($spine_need, 2 * ($side_gap + $slot_width) + 18.0)}]
set spine_need  [snap $spine_need $site_width]
set spine_width [expr {1674 * $site_width}]
if {$spine_need > $spine_width + 1e-6} {
  error [format "the top's cells need a spine of %.3f um, wider than the frozen %.3f um" \
    $spine_need $spine_width]
}
set logic_width [expr {$spine_width - 2 * ($side_gap + $slot_width)}]

set core_width [snap [expr {2 * ($outer_channel + $part_width) + $spine_width}] $site_width]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Core          %8.3f x %8.3f um" $core_width $core_height]
puts [format "Spine         %8.3f um, %8.3f um between the macro columns (estimate %.3f um)" $spine_width $logic_width $spine_need]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Inputs face the outer edges and results the spine, both next to the
# middle channel
set x_west_part  [expr {$margin + $outer_channel}]
set x_east_part  [expr {$x_west_part + $part_width + $spine_width}]
set y_south_part [expr {$margin + $end_channel}]
set y_north_part [expr {$y_south_part + $part_height + $middle_channel}]

set part_places {
  u_part0 west north R0
  u_part1 west south MX
  u_part2 east north MY
  u_part3 east south R180
}
foreach {name column row orientation} $part_places {
  set x [set x_${column}_part]
  set y [set y_${row}_part]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# Captured-image macros
# ----------------------------------------------------------------------------

# Slots 2p and 2p+1 stand beside partition p, pins towards the spine centre.
# The macro's rd_out[0] pin lies 0.048 um above its lower edge, so two
# abutting macros break the M4 spacing between that pin and the lower
# macro's blockage (run T2: 4 router markers that no iteration cleared).
# The upper macro stands twelve M4 tracks higher.
set slot_gap 0.576
set x_west_slots [snap [expr {$x_west_part + $part_width + $side_gap - $margin}] $site_width]
set x_west_slots [expr {$x_west_slots + $margin}]
set x_east_slots [expr {$x_east_part - $side_gap - $slot_width}]
set x_east_slots [expr {$margin + floor(($x_east_slots - $margin) / $site_width) * $site_width}]

foreach {name column row orientation} $part_places {
  set partition [string index $name end]
  set y_base [expr {[set y_${row}_part] + ($part_height - 2 * $slot_height) / 2}]
  foreach slot {0 1} {
    set inst [lindex $slots [expr {2 * $partition + $slot}]]
    set y [expr {$y_base + $slot * ($slot_height + $slot_gap)}]
    if {$column eq "west"} {
      place_macro -macro_name [$inst getName] -location [list $x_west_slots $y] -orientation MY
    } else {
      place_macro -macro_name [$inst getName] -location [list $x_east_slots $y] -orientation R0
    }
  }
}

foreach inst [concat $partitions $slots] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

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

# Vertical pins on M5 three tracks apart along the south or north edge,
# horizontal pins on M4 along the west edge
set pin_pitch 0.144

proc place_row {names edge x} {
  global die_height pin_pitch
  set y [expr {$edge eq "south" ? 0 : $die_height}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.024} \
      -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  return $x
}

proc place_column {names y} {
  global pin_pitch
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.024 0.024} \
      -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
  }
  return $y
}

set spine_centre [expr {$margin + $outer_channel + $part_width + $spine_width / 2}]

# South: reference lanes, pass-through in bit order around the clock, and
# the captured stream
set pass_in    [port_bits pt_in*]
set south_pins [concat [list ref_valid ref_ready] [port_bits ref_data*] \
  [lrange $pass_in 0 127] [list rst_n clk] [lrange $pass_in 128 255] \
  [list cap_valid cap_ready cap_first] [port_bits cap_set*] [port_bits cap_data*]]
set x_clock_offset [expr {(2 + 64 + 128 + 1) * $pin_pitch}]
place_row $south_pins south [expr {$spine_centre - $x_clock_offset}]

# North: pass-through in bit order, then the defect records
set north_pins [concat [port_bits pt_out*] [list dfct_valid dfct_ready] [port_bits dfct_data*]]
place_row $north_pins north [expr {$spine_centre - 128 * $pin_pitch}]

# West: register port and test access, centred on the middle channel
set west_pins [concat [list clk_reg rst_reg_n reg_req reg_write reg_ack] \
  [port_bits reg_addr*] [port_bits reg_wdata*] [port_bits reg_rdata*] \
  [list tck trst_n tms tdi tdo test_mode scan_en] [port_bits scan_in*] [port_bits scan_out*]]
set y_middle [expr {$y_south_part + $part_height + $middle_channel / 2}]
place_column $west_pins [expr {$y_middle - [llength $west_pins] * $pin_pitch / 2}]
