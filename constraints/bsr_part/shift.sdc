# ============================================================================
# shift.sdc
# Scan shift mode of bsr_part
# ============================================================================

set clk_period 10000

# Scan test bypasses the reset retiming register; scan_en stays a timed input
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
