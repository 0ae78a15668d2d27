# ============================================================================
# port_references.tcl
# Port budgets against the reference register that sign-off takes at SS
# ============================================================================
# The SDC counts each port budget from the register nearest the clock's
# mean arrival (at_mean_arrival of the sign-off command's helper), measured
# as the SDC is read. Sign-off reads one corner a session, on extracted
# parasitics, so at SS it takes the register nearest the SS mean. A flow
# session holds the slow and the fast corner, and the helper then takes the
# register nearest the mean at both; and a stage that reads the SDC before
# its parasitics ranks the registers on unloaded wires. In T8 the final
# stage chose u_capbuf.macro_ce[6] and read cap_data[16] into
# u_dispatch.cap_skid_data[16] at +3.7 ps; sign-off chose
# u_dispatch.capture_word[4], whose late arrival lies 5.8 ps later, and read
# -2.1 ps. With the parasitics read first, both corners gave
# u_dispatch.capture_data[2] and -0.3 ps (runs/closure.rst, section 18).
#
# Sourced ahead of the SDC, in a stage that reads its parasitics first, this
# narrows the helper's latencies to the slow corner, where setup binds, so
# that the flow ranks and reads port paths at SS as sign-off does. Hold at
# the fast corner is then read against the same register, where sign-off
# takes the register nearest the FF mean; the stage reports both choices.

proc slow_corner_arrivals {args} {
  if {[info procs ::clock_arrival::at_vertex] eq ""} {
    return
  }
  if {[string match "*slow_corner_only*" [info body ::clock_arrival::at_vertex]]} {
    return
  }
  catch {rename ::clock_arrival::at_vertex_all_corners ""}
  rename ::clock_arrival::at_vertex ::clock_arrival::at_vertex_all_corners
  proc ::clock_arrival::at_vertex {vertex edge {upright 0}} {
    # slow_corner_only
    set found {}
    dict for {clock corners} [::clock_arrival::at_vertex_all_corners $vertex $edge $upright] {
      if {[dict exists $corners slow]} {
        dict set found $clock slow [dict get $corners slow]
      }
    }
    return $found
  }
}
trace add execution source leave slow_corner_arrivals

# The register that sign-off's FF session would take, and how far its fast
# arrival lies from that of the register taken here: the error of the
# flow's hold reading on port paths
proc report_fast_references {} {
  set lines {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set chosen $::clock_arrival::chosen($key)
    set best ""
    set best_off 0
    set mean 0.0
    set count 0
    set fast_times [dict create]
    dict for {pin corners} [dict get [::clock_arrival::all_corner_latencies [::clock_arrival::macros]] $clock] {
      if {[dict exists $corners fast]} {
        dict set fast_times $pin [dict get $corners fast]
        set mean [expr {$mean + [dict get $corners fast]}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set mean [expr {$mean / $count}]
    set ranked {}
    dict for {pin time} $fast_times {
      set rising [::clock_arrival::at_vertex_all_corners [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $clock fast]} {
        continue
      }
      lappend ranked [list [expr {abs([dict get $rising $clock fast] - $mean)}] \
        [sta::get_full_name $pin] [dict get $rising $clock fast]]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off best best_time
    set rising [::clock_arrival::at_vertex_all_corners [lindex [$chosen vertices] 0] rise 1]
    set chosen_time [dict get $rising $clock fast]
    lappend lines [format "Reference %s: %s (slow corner); at FF sign-off would take %s, %+.1f ps from it" \
      $clock $label $best [expr {($best_time - $chosen_time) * 1e12}]]
  }
  return [join $lines \n]
}

# Every register's latency at both corners, as the helper's latencies
# measures it
namespace eval ::clock_arrival {}
proc ::clock_arrival::all_corner_latencies {{skip {}}} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $skip} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    dict for {clock corners} [::clock_arrival::at_vertex_all_corners $vertex $edge] {
      dict set found $clock $pin $corners
    }
  }
  return $found
}
