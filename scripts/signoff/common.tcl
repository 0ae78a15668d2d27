# ============================================================================
# common.tcl
# Inputs, verdicts and shared procedures of the own checks
# ============================================================================

set failures 0

# Item lines and helpers of the placed-design floorplan check. Only these
# proc commands are evaluated, since the rest of that script runs the check.
proc load_floorplan_procs {} {
  set wanted {result summary port_pins edge_of check_side pin_side centre box_list microns}
  set stream [open scripts/check_floorplan.tcl]
  set text [read $stream]
  close $stream
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*proc\s+(\S+)} $command -> name] && $name in $wanted} {
      uplevel #0 $command
    }
    set command ""
  }
  foreach name $wanted {
    if {[info procs ::$name] eq ""} {
      error "scripts/check_floorplan.tcl has no proc $name"
    }
  }
}

proc info_line {name detail} {
  puts [format "INFO  %-22s %s" $name $detail]
}

proc stop {detail} {
  puts [format "FAIL  %-22s %s" input $detail]
  puts "FAIL"
  exit 1
}

proc verdict {check} {
  global failures
  if {$failures} {
    puts "FAIL $check ($failures)"
    exit 1
  }
  puts "PASS $check"
  exit 0
}

# Runs the body at global level; an error fails the check
proc guarded {check body} {
  if {[catch {uplevel #0 $body} message]} {
    puts [format "FAIL  %-22s %s" error [lindex [split $message \n] 0]]
    puts "FAIL $check (error)"
    exit 1
  }
  verdict $check
}

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set"
    }
  }
}

proc require_level {allowed} {
  global level
  set level $::env(CHECK_LEVEL)
  if {$level ni $allowed} {
    stop "level $level is not one of [join $allowed {, }]"
  }
}

# Reads CHECK_ODB and sets the globals that the floorplan procs use
proc open_database {} {
  global block units die core
  set odb_file $::env(CHECK_ODB)
  if {![file isfile $odb_file] || [catch {read_db $odb_file} message]} {
    stop "cannot read the database $odb_file"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    stop "$odb_file holds no block"
  }
  set units [$block getDbUnitsPerMicron]
  set die  [box_list [$block getDieArea]]
  set core [box_list [$block getCoreArea]]
}

# Inputs of a check on one database, at one of the given levels
proc start_database_check {levels} {
  load_floorplan_procs
  if {[llength $levels]} {
    require_env {CHECK_LEVEL CHECK_ODB}
    require_level $levels
  } else {
    require_env {CHECK_ODB}
  }
  open_database
}

proc find_instance {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc masters_of_kind {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {
    string compare [$a getName] [$b getName]
  }}} $found]
}
