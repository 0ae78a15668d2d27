# ============================================================================
# func.sdc
# Functional mode of bsr_part
# ============================================================================

set clk_period 889

# Scan and the reset bypass are off in functional operation
set_case_analysis 0 [get_ports test_mode]
# Shift is off, so the clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
