# ============================================================================
# pdn.tcl
# Power grid, well taps and supply connections
# ============================================================================

set ::part_views build/bsr_part/views_place
source flow/common.tcl
source flow/checks.tcl

load_stage $scratch_dir/2_1_floorplan.odb
set block [ord::get_db_block]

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
if {$level eq "bsr_part"} {
  set m5_width 0.216
  set m6_width 0.544
} else {
  set m5_width 0.12
  set m6_width 0.288
}
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch 2.7 -offset 0.300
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

finish_stage $build_dir/2_floorplan.odb
