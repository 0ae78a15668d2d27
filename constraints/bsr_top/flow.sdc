# ============================================================================
# flow.sdc
# Implementation constraints of bsr_top
# ============================================================================
# test_mode and scan_en are left free here, so that the shift paths get hold
# repair. The flow sources this file again after the clock tree with
# ::clock_tree_built set to 1.

set clk_period 889
set tck_period 20000

set constraints [file dirname [info script]]
source [file join $constraints common.sdc]
source [file join $constraints scan.sdc]
