# ============================================================================
# shift.sdc
# Scan shift mode of bsr_top
# ============================================================================

set clk_period 10000
set tck_period 10000

# Scan test bypasses the reset synchronizers; scan_en stays a timed input
set_case_analysis 1 [get_ports test_mode]

# The bypass passes rst_n and rst_reg_n straight to the registers they
# clear, so the tester drives them as data at the shift clock, with the 40%
# budget of the other test inputs
set resets_as_data 1

source [file join [file dirname [info script]] common.sdc]

set_input_delay  {*}$core     -max $test_budget [get_ports rst_n]
set_input_delay  {*}$core     -min 0            [get_ports rst_n]
set_input_delay  {*}$register -max $test_budget [get_ports rst_reg_n]
set_input_delay  {*}$register -min 0            [get_ports rst_reg_n]

# In test mode each reset synchronizer passes its input straight through
# (tests/formal/rst_sync_bypass.sby) and its stages are not scan flops, so
# nothing that a first stage captures is used or observed. Its hold against
# rst_n, which the tester may change at the clock edge, is not checked: the
# delay that the check wants (920 ps at SS in run T7) breaks the 889 ps
# bound of the functional modes.
set_false_path -hold -to [get_pins {u_rst_sync_core.stage\[0\]$_DFF_P_/D u_rst_sync_reg.stage\[0\]$_DFF_P_/D}]

# In scan test the reset synchronizers are bypassed, so each reset pin
# reaches the ready, valid and acknowledge gating of its domain through
# logic alone. The functional ports are not used while the chains shift, so
# these port-to-port paths are not timed.
set_false_path -from [get_ports {rst_n rst_reg_n}] -to [get_ports {ref_ready cap_ready dfct_valid reg_ack}]
