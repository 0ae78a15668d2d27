# ============================================================================
# mbist.sdc
# Memory BIST mode of bsr_top
# ============================================================================

set clk_period 889
set tck_period 20000

# Scan and the reset bypass are off while BIST runs
set_case_analysis 0 [get_ports test_mode]
# Shift is off, so the clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]
# BIST owns the macros, so only the collar's paths to them are timed. The
# select register drives QN only, so 0 there holds mbist_en at 1.
set_case_analysis 0 [get_pins {u_mbist_ctrl.mbist_en$*/QN}]

source [file join [file dirname [info script]] common.sdc]
