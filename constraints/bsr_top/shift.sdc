# ============================================================================
# shift.sdc
# Scan shift mode of bsr_top
# ============================================================================

set clk_period 10000
set tck_period 10000

# Scan test bypasses the reset synchronizers; scan_en stays a timed input
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# In scan test the reset synchronizers are bypassed, so each reset pin
# reaches the ready, valid and acknowledge gating of its domain through
# logic alone. The functional ports are not used while the chains shift, so
# these port-to-port paths are not timed.
set_false_path -from [get_ports {rst_n rst_reg_n}] -to [get_ports {ref_ready cap_ready dfct_valid reg_ack}]
