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

# The resets keep the 889 ps bound without a hold check here. Run T7 timed
# rst_n as data, and its hold repair put 920 ps of delay cells in front of
# the synchronizer, against that bound; shift mode excludes hold into the
# synchronizers' first stages instead (shift.sdc).

source [file join $constraints common.sdc]
source [file join $constraints scan.sdc]

# The flow's check_setup wants a startpoint on every reset synchronizer, so
# the asynchronous resets get a zero delay on their own clocks here. Sign-off
# modes leave them unclocked, bounded only by the maximum delay above.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_input_delay 0 -clock tck     [get_ports trst_n]

# scan_en switches only in shift mode, whose clock is 10 ns, so the flow gives
# its paths eleven core periods (9.8 ns) rather than one. The paths stay in
# the flow for hold repair; sign-off times them in the shift mode itself.
# Into clk, the hold check goes back to the launch edge, ten core periods
# before the edge that the setup check left. Into the clk_reg and tck chains
# the setup edge lies ten periods of the capturing clock later, and OpenSTA
# counts a hold multiplier in launch periods even with -end (T26's tree stage
# held them at 191.1 ns and 91.1 ns after the launch and its hold repair
# inserted 6,538 buffers), so these paths take a maximum delay of eleven
# core periods and a minimum delay of zero: hold at the launch edge with the
# capturing clock's latency, as in shift mode.
set_multicycle_path -setup 11 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold  10 -from [get_ports scan_en] -to [get_clocks clk]
set_max_delay [expr {11 * $clk_period}] -from [get_ports scan_en] -to [get_clocks {clk_reg tck}]
set_min_delay 0 -from [get_ports scan_en] -to [get_clocks {clk_reg tck}]
