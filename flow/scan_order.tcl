# ============================================================================
# scan_order.tcl
# Scan flop order within a chain
# ============================================================================

# Vertical strips of equal count, each walked south to north in bands of
# 5.4 um, alternating direction, so that neighbours in a chain are close.
# Ties are broken by name, since handles sort by address.
proc order_strip {flops} {
  set band 5400
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $item 3}
}

# A synchronizer's first stage never ends a chain, and falling-edge flops
# lead, so that every flop holds its own bit in shift
proc arrange_chain {flops} {
  set falling {}
  set rising {}
  foreach inst $flops {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set chain [concat $falling $rising]
  set last [lindex $chain end]
  if {[llength $chain] > 1 && [string match *stage1* [$last getName]]} {
    set chain [concat [list $last] [lrange $chain 0 end-1]]
  }
  return $chain
}
