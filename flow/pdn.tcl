# ============================================================================
# pdn.tcl
# Power grid, well taps and supply connections
# ============================================================================

set ::part_views build/bsr_part/views_place
source flow/common.tcl
source flow/checks.tcl

load_stage $scratch_dir/2_1_floorplan.odb
set block [ord::get_db_block]

# M3 pads of the supply vias against the M3 tracks: a signal wire on a free
# track (one that no pad overlaps or comes within the LEF's spacing of) must
# stand 25 nm or more from every pad that it runs past (M3.S.2 of the ASAP7
# PDK Design Rule Manual, section 3.12, the largest of its M3 edge-class
# spacings for a wire's long edge). Each via position along x is read once;
# the pads at one x are the union of its vias' M3 boxes.
proc check_supply_pad_gaps {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  set m3    [$tech findLayer M3]
  set grid  [$block findTrackGrid $m3]
  if {$grid eq "NULL" || [$m3 getDirection] ne "VERTICAL"} {
    error "check_supply_pad_gaps: no vertical M3 tracks"
  }
  set tracks [lsort -integer -unique [$grid getGridX]]
  set half_wire [expr {[$m3 getWidth] / 2}]
  set lef_space [$m3 getSpacing]
  set judged    [expr {round(0.025 * $dbu)}]
  # x of each via with M3 pads, and the pads' x extents relative to it
  set pads {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        set via [expr {$via eq "NULL" ? [$box getTechVia] : $via}]
        set x [lindex [$box getViaXY] 0]
        set name [$via getName]
        if {[dict exists $pads $x $name]} {
          continue
        }
        set extents {}
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "M3"} {
            lappend extents [list [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]
          }
        }
        dict set pads $x $name $extents
      }
    }
  }
  set positions 0
  set close {}
  dict for {x vias} $pads {
    set extents [concat {*}[dict values $vias]]
    if {$extents eq {}} {
      continue
    }
    incr positions
    set lo [tcl::mathfunc::min {*}[lmap e $extents {lindex $e 0}]]
    set hi [tcl::mathfunc::max {*}[lmap e $extents {lindex $e 1}]]
    foreach track $tracks {
      if {$track < $lo - 4 * $judged || $track > $hi + 4 * $judged} {
        continue
      }
      set w1 [expr {$track - $half_wire}]
      set w2 [expr {$track + $half_wire}]
      set gap {}
      foreach e $extents {
        lassign $e p1 p2
        lappend gap [expr {$w2 <= $p1 ? $p1 - $w2 : ($w1 >= $p2 ? $w1 - $p2 : -1)}]
      }
      set gap [tcl::mathfunc::min {*}$gap]
      if {$gap >= $lef_space && $gap < $judged} {
        lappend close [format "track x = %.3f um, %.1f nm from the pads at x = %.3f um" \
          [expr {$track / double($dbu)}] [expr {$gap * 1e3 / $dbu}] [expr {$x / double($dbu)}]]
      }
    }
  }
  puts "Supply via positions with M3 pads: $positions, free tracks under [expr {$judged * 1e3 / $dbu}] nm from a pad: [llength $close]"
  if {$positions == 0} {
    error "check_supply_pad_gaps: no supply via with an M3 pad"
  }
  if {[llength $close] > 0} {
    foreach line [lrange $close 0 9] {
      puts "  $line"
    }
    error "[llength $close] free M3 tracks pass supply via pads closer than M3.S.2 allows"
  }
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Well taps
# ----------------------------------------------------------------------------

# Taps come first, since they cut the rows around the macros and the
# follow-pin rails are drawn along the cut rows; drawn along whole rows,
# they ran into the macros' obstructions. At the top, rows in the narrow
# channels beside the partitions would get no tap, so they are removed and
# their space stays for routing. The partition's channel rows are exactly
# 14 um and must stay.
if {$level eq "bsr_top"} {
  set row_min_width {-row_min_width 14}
} else {
  set row_min_width {}
}
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 \
  -halo_width_y 2.0 \
  {*}$row_min_width

check_row_taps

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

if {$level eq "bsr_part"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 at half the M6 pitch: the partition's first drop run (1.5% against
# its 0.4% share) was worst along rail segments far from a strap. In the
# second (0.71%) the current crowded into the M5 to M6 vias beside the
# macros, about 1 mA a crossing, so the partition's straps are about twice
# as wide (the nearest widths of the layers), for about four times the cuts
# at each crossing. M5 straps also run over the macros, which block M1 to
# M4 only.
#
# The M3 pads of the M2 to M5 via stacks (VIA23 and VIA34) are as wide as
# the strap lets them be, 90 nm under the top's straps. A signal wire on the
# nearest free M3 track faces the pad's short edge, and the ASAP7 PDK Design
# Rule Manual (section 3.12, M3.S.2) asks 25 nm there, where the technology
# LEF gives the router its plain 18 nm: a 90 nm pad centred within 6 nm of
# an M3 track leaves 18 to 24 nm. At an offset of 0.300 um the top's VSS
# pads lay 3 nm off a track. At 0.348 um (one M5 track pitch further, so
# that the straps keep their place among the M5 tracks) the VDD and VSS
# pads lie 9 and 15 nm off one; check_supply_pad_gaps below stops the stage
# otherwise. The partition's 198 nm pads leave no such gap at 0.300 um.
if {$level eq "bsr_part"} {
  set m5_width  0.216
  set m6_width  0.544
  set m5_offset 0.300
} else {
  set m5_width  0.12
  set m6_width  0.288
  set m5_offset 0.348
}
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch 2.7 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Top straps
# ----------------------------------------------------------------------------

# M8 and M9 carry power only, so each is filled with straps of the layer's
# largest width (2 um) at its wide-metal spacing (1 um): with 1.6 um straps
# at 10.8 and 21.6 um, run T5 dropped 48.9 mV, most of it along M9 from the
# bumps. M7 straps stand at the pitch of the partitions' M6 pins, so that
# every pin of either rail is crossed every 5.4 um. Cuts above M6 are given
# their pitch, since the default arrays break the spacing rules.
if {$level eq "bsr_top"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7
  add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0 -offset 1.0
  add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0 -offset 1.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# SRAM supply pins are M4 bars, reached from the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsearch -all -inline $macro_cells fakeram*] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# The two-clock macros draw about 10 mA each through their M4 bars, so
# they get M5 straps at half the core pitch. The grid has no halo, so that
# the core straps next to the macro stay.
if {$level eq "bsr_part"} {
  define_pdn_grid -name regfile -voltage_domains CORE -macro -cells [lsearch -all -inline $macro_cells fakeregfile*] \
    -halo {0 0 0 0}
  add_pdn_stripe -grid regfile -layer M5 -width $m5_width -spacing 0.072 -pitch 1.35 -offset 0.300
  add_pdn_connect -grid regfile -layers {M4 M5}
  add_pdn_connect -grid regfile -layers {M5 M6}
}

# Partition supply pins are M6 straps, joined from the M7 straps
if {$level eq "bsr_top"} {
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells bsr_part \
    -halo {0 0 0 0}
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen


global_connect
check_supply_connections
check_supply_pad_gaps

finish_stage $build_dir/2_floorplan.odb
