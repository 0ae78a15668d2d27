# ============================================================================
# flow.sdc
# Implementation constraints of bsr_top
# ============================================================================
# scan_en is left free here, so that the shift paths get hold repair. The
# flow sources this file again after the clock tree with ::clock_tree_built
# set to 1.

set clk_period 889
set tck_period 20000

set constraints [file dirname [info script]]
# The flow times functional operation. test_mode is static there, and the
# reset bypass that it selects is timed in the shift mode at sign-off.
set_case_analysis 0 [get_ports test_mode]

# rst_n and rst_reg_n are timed here as data on their own clocks, setup and
# hold, as the shift mode times them at sign-off: their hold into the
# reset synchronizers' first stages is repaired only where the flow sees
# it (T6, which held them to the 889 ps bound without a hold check, missed
# hold in shift by 27.5 ps at SS on rst_n to u_rst_sync_core.stage[0]).
# The functional modes at sign-off keep them unclocked, bounded by 889 ps.
set resets_as_data 1

source [file join $constraints common.sdc]
source [file join $constraints scan.sdc]

# The flow's check_setup wants a startpoint on every reset synchronizer, so
# the resets get a zero delay on their own clocks here. trst_n stays bounded
# by the maximum delay of common.sdc, without a hold check; rst_n and
# rst_reg_n are timed as data (above).
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_input_delay 0 -clock tck     [get_ports trst_n]

# scan_en switches only in shift mode, whose clock is 10 ns, so the flow gives
# its paths eleven core periods (9.8 ns) rather than one. The paths stay in
# the flow for hold repair; sign-off times them in the shift mode itself.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold  10 -from [get_ports scan_en]
