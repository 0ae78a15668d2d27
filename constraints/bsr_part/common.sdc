# ============================================================================
# common.sdc
# Clock, port budgets and derates of bsr_part
# ============================================================================
# Units are those of the ASAP7 Liberty files: ps and fF. The mode file sets
# clk_period and its case analysis before sourcing this file.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Propagated once the flow has built the tree and sources this file again
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# ============================================================================
# Environment
# ============================================================================

# The flow writes the timing views with bsr_timing_views set, which leaves
# clk undriven, because write_timing_model counts a clock driver into every arc.
if {[info exists ::bsr_timing_views] && $::bsr_timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Clock-path slew: sign-off's 60 ps at clock pins at TT is about 75 ps at
# SS, where the tree is built and measured
set_max_transition -clock_path 75 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The transpose and reversal macros have a typical view only
set typical_macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late  -cell_delay 1.10 $typical_macros

# ============================================================================
# clk
# ============================================================================

# Inputs leave top registers in the spine and cross the middle channel:
# clock to output 50 ps, up to 150 um of buffered wire 150 ps, skew between
# the top's and the partition's trees 30 ps, and 120 ps of margin for the
# top's repair, 350 ps in all.
set input_budget 350

# Outputs leave partition registers at the east edge for spine registers:
# wire 120 ps, setup 30 ps, skew 30 ps and 220 ps of margin, 400 ps in all.
set output_budget 400

set core [at_mean_arrival clk]

# Pixels in
set pixel_inputs [get_ports {pix_valid pix_data[*]}]
set_input_delay  {*}$core -max $input_budget  $pixel_inputs
set_input_delay  {*}$core -min 0              $pixel_inputs
set_output_delay {*}$core -max $output_budget [get_ports pix_ready]
set_output_delay {*}$core -min 0              [get_ports pix_ready]

# Results out
set_input_delay  {*}$core -max $input_budget  [get_ports res_grant]
set_input_delay  {*}$core -min 0              [get_ports res_grant]
set_output_delay {*}$core -max $output_budget [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0              [get_ports {res_valid res_data[*]}]

# Reset, retimed inside
set_input_delay  {*}$core -max $input_budget  [get_ports rst_n]
set_input_delay  {*}$core -min 0              [get_ports rst_n]

# Memory BIST
set bist_inputs [get_ports {mbist_en mbist_addr[*] mbist_write mbist_read mbist_data}]
set_input_delay  {*}$core -max $input_budget  $bist_inputs
set_input_delay  {*}$core -min 0              $bist_inputs
set_output_delay {*}$core -max $output_budget [get_ports {mbist_fail[*]}]
set_output_delay {*}$core -min 0              [get_ports {mbist_fail[*]}]

# Test controls, 40% of the period
set test_budget [expr {0.4 * $clk_period}]
set_input_delay  {*}$core -max $test_budget [get_ports {test_mode scan_en}]
set_input_delay  {*}$core -min 0            [get_ports {test_mode scan_en}]
