# ============================================================================
# channels.tcl
# Plain channel widths around the partitions
# ============================================================================
# openroad -no_init -exit scripts/signoff/channels.tcl, with CHECK_ODB set
# to the top's database.

source scripts/signoff/common.tcl
start_database_check {}

guarded channels {
  set channel_limit 10.0

  # Partition, column, row
  set plan {u_part0 west north u_part1 west south u_part2 east north u_part3 east south}
  set boxes {}
  foreach {name column row} $plan {
    set inst [find_instance $name]
    if {[[$inst getMaster] getName] ne "bsr_part"} {
      error "$name is a [[$inst getMaster] getName], not a bsr_part"
    }
    dict set boxes $name [lmap value [box_list [$inst getBBox]] {microns $value}]
  }
  lassign [lmap value $core {microns $value}] cx0 cy0 cx1 cy1

  proc channel {name width} {
    global channel_limit
    result $name [expr {$width >= 0 && $width <= $channel_limit}] \
      [format "%.2f um (at most %.0f)" $width $channel_limit]
  }

  # Between the partitions of a column
  foreach {north south} {u_part0 u_part1 u_part2 u_part3} {
    channel middle_$north-$south \
      [expr {[lindex [dict get $boxes $north] 1] - [lindex [dict get $boxes $south] 3]}]
  }

  # Outer and end edges of the core
  foreach {name column row} $plan {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    if {$column eq "west"} {
      channel outer_$name [expr {$x0 - $cx0}]
    } else {
      channel outer_$name [expr {$cx1 - $x1}]
    }
    if {$row eq "north"} {
      channel end_$name [expr {$cy1 - $y1}]
    } else {
      channel end_$name [expr {$y0 - $cy0}]
    }
  }

  # Spine macros beside each partition's spine-facing edge
  set slots [masters_of_kind fakeram_256x128]
  foreach {name column row} $plan {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set gaps {}
    foreach slot $slots {
      lassign [lmap value [box_list [$slot getBBox]] {microns $value}] sx0 sy0 sx1 sy1
      if {$sy1 <= $y0 || $sy0 >= $y1} {
        continue
      }
      if {$column eq "west" && $sx0 >= $x1} {
        lappend gaps [expr {$sx0 - $x1}]
      } elseif {$column eq "east" && $sx1 <= $x0} {
        lappend gaps [expr {$x0 - $sx1}]
      }
    }
    if {[llength $gaps] == 0} {
      result side_$name 0 "no spine macro beside the partition"
    } else {
      channel side_$name [tcl::mathfunc::min {*}$gaps]
    }
  }
}
