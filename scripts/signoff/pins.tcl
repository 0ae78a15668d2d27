# ============================================================================
# pins.tcl
# Pin sides and pass-through order on the final database
# ============================================================================
# openroad -no_init -exit scripts/signoff/pins.tcl, with CHECK_LEVEL and
# CHECK_ODB set.

source scripts/signoff/common.tcl
start_database_check {bsr_part bsr_top}

proc pin_layers {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc partition_pins {} {
  global die
  foreach {name patterns side} {
    pixels  {pix_*}                    west
    results {res_*}                    east
    test    {mbist_* scan_* test_mode} east
    clock   {clk rst_n}                east
  } {
    check_side pins_$name $patterns $side
  }

  # Clock pin at the middle of the east edge
  set middle_tolerance 2.0
  set clock [port_pins clk]
  if {[llength $clock] != 1} {
    error "no single clk port"
  }
  set middle [expr {([lindex $die 1] + [lindex $die 3]) / 2.0}]
  set offset [microns [expr {abs([lindex $clock 0 1 1] - $middle)}]]
  result pins_clock_middle [expr {$offset <= $middle_tolerance}] \
    [format "clk %.2f um from the middle of the east edge (at most %.1f)" $offset $middle_tolerance]

  # Supply pins on M6 alone
  foreach net {VDD VSS} {
    set bterm [$::block findBTerm $net]
    if {$bterm eq "NULL"} {
      result pins_supply_$net 0 "no $net port"
      continue
    }
    set layers [pin_layers $bterm]
    set shapes [llength [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]]
    result pins_supply_$net [expr {$layers eq "M6"}] "$shapes shapes on [join $layers {, }]"
  }
}

proc top_pins {} {
  foreach {name patterns side} {
    reference {ref_*}                                  south
    captured  {cap_*}                                  south
    defects   {dfct_*}                                 north
    register  {reg_* clk_reg rst_reg_n}                west
    test      {tck trst_n tms tdi tdo test_mode scan_*} west
    clock     {clk}                                    south
    pass_in   {pt_in*}                                 south
    pass_out  {pt_out*}                                north
  } {
    check_side pins_$name $patterns $side
  }

  # Bit i of pt_in and of pt_out at one x, the bits in index order from
  # west to east. The clock pin sits in the middle of the pt_in row, so
  # the rows may differ by one pin pitch.
  set alignment_tolerance 0.2
  foreach bus {pt_in pt_out} {
    set positions {}
    foreach pin [port_pins "${bus}\\\[*"] {
      if {![regexp {\[(\d+)\]$} [lindex $pin 0] -> index]} {
        error "cannot read the bit of [lindex $pin 0]"
      }
      dict set positions $index [microns [lindex $pin 1 0]]
    }
    set $bus $positions
    set unordered {}
    for {set index 1} {$index < 256} {incr index} {
      set previous [expr {$index - 1}]
      if {![dict exists $positions $index] || ![dict exists $positions $previous]} {
        continue
      }
      if {[dict get $positions $index] <= [dict get $positions $previous]} {
        lappend unordered "$bus\[$index\]"
      }
    }
    result pins_${bus}_order [expr {[dict size $positions] == 256 && [llength $unordered] == 0}] \
      [expr {[llength $unordered] ? "out of bit order: [summary $unordered]" : "[dict size $positions] bits in order west to east"}]
  }
  set worst 0.0
  set worst_bit ""
  set missing {}
  for {set index 0} {$index < 256} {incr index} {
    if {![dict exists $pt_in $index] || ![dict exists $pt_out $index]} {
      lappend missing $index
      continue
    }
    set offset [expr {abs([dict get $pt_in $index] - [dict get $pt_out $index])}]
    if {$offset > $worst} {
      set worst $offset
      set worst_bit $index
    }
  }
  result pins_pass_aligned [expr {[llength $missing] == 0 && $worst <= $alignment_tolerance}] \
    [expr {[llength $missing] ? "bits without both pins: [summary $missing]" : [format "pt_in and pt_out bits at most %.3f um apart in x (bit %s, at most %.1f)" $worst $worst_bit $alignment_tolerance]}]

  # Ports with no stated side
  set free {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![regexp {^(ref_|cap_|dfct_|reg_|clk_reg$|rst_reg_n$|tck$|trst_n$|tms$|tdi$|tdo$|test_mode$|scan_|clk$|pt_in|pt_out)} $name]} {
      lappend free "$name [edge_of [centre [box_list [$bterm getBBox]]]]"
    }
  }
  info_line pins_other [expr {[llength $free] ? [summary $free] : "none"}]
}

guarded pins {
  if {$level eq "bsr_part"} {
    partition_pins
  } else {
    top_pins
  }
}
