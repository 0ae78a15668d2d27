# ============================================================================
# mbist.sdc
# Memory BIST mode of bsr_part
# ============================================================================

set clk_period 889

# Scan and the reset bypass are off while BIST runs
set_case_analysis 0 [get_ports test_mode]
# Shift is off, so the clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]
# BIST owns the macros, so only the collar's paths to them are timed
set_case_analysis 1 [get_ports mbist_en]
# The select is registered at the edge, and its register drives QN only,
# so 0 there holds the registered select at 1 too
set_case_analysis 0 [get_pins {bist_enable$*/QN}]

source [file join [file dirname [info script]] common.sdc]
