# ============================================================================
# pin_access_probe.tcl
# Routed wire ends that leave a pin without access
# ============================================================================
# PROBE_ODB, PROBE_OUT, PROBE_PINS (optional, instance/pin names),
# PROBE_PIN_ACCESS (optional, 1 runs pin_access first)

source flow/common.tcl
read_db $::env(PROBE_ODB)
source flow/$level/layers.tcl
set block [ord::get_db_block]
set out [open $::env(PROBE_OUT) w]

if {[info exists ::env(PROBE_PIN_ACCESS)] && $::env(PROBE_PIN_ACCESS) eq "1"} {
  pin_access
}

# ----------------------------------------------------------------------------
# Gcell lines
# ----------------------------------------------------------------------------

# The detailed router's workers are 7 by 7 gcells. Iterations 0, 1 and 2
# put their edges on gcell lines 7k, 7k + 5 and 7k + 2, the later
# iterations on every residue.
set grid [$block getGCellGrid]
set lines_x [dict create]
set index 0
foreach x [$grid getGridX] {
  dict set lines_x $x $index
  incr index
}
set lines_y [dict create]
set index 0
foreach y [$grid getGridY] {
  dict set lines_y $y $index
  incr index
}

# ----------------------------------------------------------------------------
# Access points of a pin's class
# ----------------------------------------------------------------------------

# The database keeps the access points of every class of a master pin,
# and the scripting interface reaches them only through the whole block's
# list. The class of an instance is read by clearing it in memory and
# noting which points go; the database is never written.
set class_points [dict create]

proc master_pin_points {mpin} {
  set points [dict create]
  foreach point [[ord::get_db_block] getAccessPoints] {
    set owner [$point getMPin]
    if {$owner ne "NULL" && $owner eq $mpin} {
      dict set points [$point getId] [list {*}[$point getPoint] [[$point getLayer] getName]]
    }
  }
  return $points
}

proc class_access_points {inst mpin} {
  global class_points
  set key [list [[$inst getMaster] getName] [[$mpin getMTerm] getName] [$inst getPinAccessIdx]]
  if {![dict exists $class_points $key]} {
    set before [master_pin_points $mpin]
    $mpin clearPinAccess [$inst getPinAccessIdx]
    set after [master_pin_points $mpin]
    set points {}
    dict for {id point} $before {
      if {![dict exists $after $id]} {
        lappend points $point
      }
    }
    dict set class_points $key $points
  }
  lassign [$inst getLocation] origin_x origin_y
  set absolute {}
  foreach point [dict get $class_points $key] {
    lassign $point x y layer
    lappend absolute [list [expr {$origin_x + $x}] [expr {$origin_y + $y}] $layer]
  }
  return $absolute
}

# ----------------------------------------------------------------------------
# Wire points on gcell lines
# ----------------------------------------------------------------------------

proc wire_points {net} {
  set points {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    set point [$path cget -point]
    lappend points [list [$point x] [$point y] [[$path cget -layer] getName]]
    while {[$iterator getNextShape $shape]} {
      set point [$shape cget -point]
      lappend points [list [$point x] [$point y] [[$shape cget -layer] getName]]
    }
  }
  return [lsort -unique $points]
}

proc pin_boxes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getType] eq "ROUTING"} {
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

# ----------------------------------------------------------------------------
# Wire ends inside pins of their own net
# ----------------------------------------------------------------------------

set crossings 0
set blocked 0
set blocked_nets [dict create]
set rows {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set on_lines {}
  foreach point [wire_points $net] {
    lassign $point x y layer
    if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
      lappend on_lines $point
    }
  }
  if {[llength $on_lines] == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set boxes [pin_boxes $iterm]
    foreach point $on_lines {
      lassign $point x y layer
      set inside 0
      foreach box $boxes {
        lassign $box box_layer x_min y_min x_max y_max
        if {$box_layer eq $layer && $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
          set inside 1
        }
      }
      if {!$inside} {
        continue
      }
      incr crossings
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set access [class_access_points $inst $mpin]
      foreach axis {x y} coordinate [list $x $y] lines [list $lines_x $lines_y] position {0 1} {
        if {![dict exists $lines $coordinate]} {
          continue
        }
        set below 0
        set above 0
        foreach point_access $access {
          set value [lindex $point_access $position]
          if {$value <= $coordinate} {
            incr below
          }
          if {$value >= $coordinate} {
            incr above
          }
        }
        set line [dict get $lines $coordinate]
        set verdict [expr {($below == 0 || $above == 0) ? "no access on one side" : "access on both sides"}]
        if {$below == 0 || $above == 0} {
          incr blocked
          dict set blocked_nets [$net getName] 1
        }
        lappend rows [format "%-40s %-64s %-3s %7d %7d %s=%-4d %d %3d %3d  %s" \
          [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]" $layer \
          $x $y $axis $line [expr {$line % 7}] $below $above $verdict]
      }
    }
  }
}

puts $out "Database: $::env(PROBE_ODB)"
puts $out "Wire points on a gcell line inside a pin of their own net: $crossings"
puts $out "Of these with every access point on one side of the line: $blocked, in [dict size $blocked_nets] nets"
puts $out ""
puts $out [format "%-40s %-64s %-3s %7s %7s %-6s %s %3s %3s  %s" \
  Net Pin Lay X Y Line Mod Low High Verdict]
foreach row $rows {
  puts $out $row
}

# ----------------------------------------------------------------------------
# Named pins
# ----------------------------------------------------------------------------

if {[info exists ::env(PROBE_PINS)]} {
  foreach name [split [string trim $::env(PROBE_PINS)]] {
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      puts $out "\n$name: no such cell"
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    set net [$iterm getNet]
    puts $out "\n$name"
    puts $out "  cell      [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
    puts $out "  net       [$net getName], wire [expr {[$net getWire] eq "NULL" ? "none" : "kept"}]"
    foreach box [pin_boxes $iterm] {
      puts $out "  shape     $box"
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    foreach point [class_access_points $inst $mpin] {
      puts $out "  access    $point"
    }
    if {[$net getWire] ne "NULL"} {
      set boxes [pin_boxes $iterm]
      foreach point [wire_points $net] {
        lassign $point x y layer
        foreach box $boxes {
          lassign $box box_layer x_min y_min x_max y_max
          if {$box_layer eq $layer && $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            puts $out "  wire end  $point"
          }
        }
      }
    }
  }
}
close $out
