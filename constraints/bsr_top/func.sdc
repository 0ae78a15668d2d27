# ============================================================================
# func.sdc
# Functional mode of bsr_top
# ============================================================================

set clk_period 889
set tck_period 20000

# Scan and the reset bypass are off in functional operation
set_case_analysis 0 [get_ports test_mode]
# Shift is off, so the clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
