# ============================================================================
# macro_orientation.tcl
# Macro pin edges and partition orientations
# ============================================================================
# openroad -no_init -exit scripts/signoff/macro_orientation.tcl, with
# CHECK_LEVEL and CHECK_ODB set.

source scripts/signoff/common.tcl
start_database_check {bsr_part bsr_top}

proc facing {name inst wanted} {
  set side [pin_side $inst]
  result $name [expr {$side eq $wanted}] \
    "[$inst getName] [$inst getOrient], pins [expr {$side eq {} ? {not found} : $side}] (wanted $wanted)"
}

proc centre_x {inst} {
  return [microns [lindex [centre [box_list [$inst getBBox]]] 0]]
}

proc partition_macros {} {
  # Transpose stacks face the channel between them
  set transpose [masters_of_kind fakeram_256x64]
  if {[llength $transpose] != 8} {
    error "[llength $transpose] transpose macros, 8 expected"
  }
  set centres [lmap inst $transpose {centre_x $inst}]
  set channel_x [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2.0}]
  info_line channel_centre [format "x %.2f um" $channel_x]
  set west 0
  foreach inst $transpose {
    regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> index
    if {[centre_x $inst] < $channel_x} {
      incr west
      facing transpose_$index $inst east
    } else {
      facing transpose_$index $inst west
    }
  }
  result transpose_stacks [expr {$west == 4}] "$west of 8 in the west stack"

  # Row reversal faces the row pass, the column macros the column pass
  facing row_reverse    [find_instance u_row_anticausal.u_reverse.u_macro] west
  facing column_reverse [find_instance u_col_anticausal.u_reverse.u_macro] east
  facing previous       [find_instance u_resample.u_previous.u_macro]      east
}

proc top_macros {} {
  global die
  lassign [centre $die] die_x die_y

  # Partition 0 north-west, 1 south-west, 2 north-east, 3 south-east
  set plan {u_part0 R0 west north u_part1 MX west south u_part2 MY east north u_part3 R180 east south}
  foreach {name orientation column row} $plan {
    set inst [find_instance $name]
    lassign [centre [box_list [$inst getBBox]]] x y
    set side [expr {$x < $die_x ? "west" : "east"}]
    set half [expr {$y < $die_y ? "south" : "north"}]
    result $name [expr {[$inst getOrient] eq $orientation && $side eq $column && $half eq $row}] \
      "[$inst getOrient] $half-$side (wanted $orientation $row-$column)"
    dict set columns $name $column
  }

  # Slots 2p and 2p+1 beside partition p, pins towards the spine centre
  set slots [masters_of_kind fakeram_256x128]
  if {[llength $slots] != 8} {
    error "[llength $slots] captured-image macros, 8 expected"
  }
  foreach inst $slots {
    if {![regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "cannot read the slot of [$inst getName]"
    }
    set partition u_part[expr {$index / 2}]
    lassign [box_list [[find_instance $partition] getBBox]] px0 py0 px1 py1
    lassign [box_list [$inst getBBox]] sx0 sy0 sx1 sy1
    set column [dict get $columns $partition]
    set beside [expr {$sy0 >= $py0 && $sy1 <= $py1 \
      && ($column eq "west" ? $sx0 >= $px1 : $sx1 <= $px0)}]
    result slot_${index}_place $beside "beside $partition on its spine side"
    facing slot_$index $inst [expr {$column eq "west" ? "east" : "west"}]
  }
}

guarded macro_orientation {
  if {$level eq "bsr_part"} {
    partition_macros
  } else {
    top_macros
  }
}
