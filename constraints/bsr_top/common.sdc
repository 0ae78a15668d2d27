# ============================================================================
# common.sdc
# Clocks, port budgets and crossings of bsr_top
# ============================================================================
# Units are those of the ASAP7 Liberty files: ps and fF. The mode file sets
# clk_period and tck_period and its case analysis before sourcing this file.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

set register_period 10000

create_clock -name clk     -period $clk_period      [get_ports clk]
create_clock -name clk_reg -period $register_period [get_ports clk_reg]
create_clock -name tck     -period $tck_period      [get_ports tck]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Propagated once the flow has built the tree and sources this file again
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Environment
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Clock-path slew: sign-off's 60 ps at clock pins at TT is about 75 ps at
# SS, where the tree is built and measured
set_max_transition -clock_path 75 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The captured-image macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ============================================================================
# clk
# ============================================================================

set core [at_mean_arrival clk]

# Reference pixels
set ref_inputs  [get_ports {ref_valid ref_data[*]}]
set ref_outputs [get_ports ref_ready]
set_input_delay  {*}$core -max 400 $ref_inputs
set_input_delay  {*}$core -min 0   $ref_inputs
set_output_delay {*}$core -max 400 $ref_outputs
set_output_delay {*}$core -min 0   $ref_outputs

# Captured pixels
set cap_inputs  [get_ports {cap_valid cap_first cap_set[*] cap_data[*]}]
set cap_outputs [get_ports cap_ready]
set_input_delay  {*}$core -max 445 $cap_inputs
set_input_delay  {*}$core -min 0   $cap_inputs
set_output_delay {*}$core -max 445 $cap_outputs
set_output_delay {*}$core -min 0   $cap_outputs

# Defect records
set dfct_inputs  [get_ports dfct_ready]
set dfct_outputs [get_ports {dfct_valid dfct_data[*]}]
set_input_delay  {*}$core -max 355 $dfct_inputs
set_input_delay  {*}$core -min 0   $dfct_inputs
set_output_delay {*}$core -max 355 $dfct_outputs
set_output_delay {*}$core -min 0   $dfct_outputs

# Pass-through bus
set_input_delay  {*}$core -max 320 [get_ports {pt_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {pt_in[*]}]
set_output_delay {*}$core -max 320 [get_ports {pt_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {pt_out[*]}]

# Test controls, 40% of the period. scan_en is timed on clk alone: it
# switches only in shift mode, where all three clocks run at 10 ns in phase,
# so its paths to the clk_reg and tck chains are timed like those on clk.
set test_budget [expr {0.4 * $clk_period}]
set_input_delay  {*}$core -max $test_budget [get_ports {test_mode scan_en}]
set_input_delay  {*}$core -min 0            [get_ports {test_mode scan_en}]

# ============================================================================
# clk_reg
# ============================================================================

set register [at_mean_arrival clk_reg]

# Register port
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register -max 5000 $reg_inputs
set_input_delay  {*}$register -min 0    $reg_inputs
set_output_delay {*}$register -max 5000 $reg_outputs
set_output_delay {*}$register -min 0    $reg_outputs


# ============================================================================
# tck
# ============================================================================

set tap [at_mean_arrival tck]
set tap_budget [expr {0.4 * $tck_period}]

# Test access port, tdo launched on the falling edge
set_input_delay  {*}$tap -max $tap_budget [get_ports {tms tdi}]
set_input_delay  {*}$tap -min 0           [get_ports {tms tdi}]
set_output_delay {*}$tap -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap -min 0           [get_ports tdo]


# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# Paths between the registers of clk, clk_reg and tck end in a synchronizer
# or in data held stable behind a synchronized handshake or status code, so
# each is bounded to one core period without the tree's latency and needs no
# hold check. Both start at registers, so that scan_en, a port timed on clk,
# keeps its own setup and hold checks on its way to the clk_reg and tck
# chains and to the test enables of their clock gates.
foreach launch {clk clk_reg tck} {
  foreach capture {clk clk_reg tck} {
    if {$launch ne $capture} {
      set_max_delay -ignore_clock_latency -from [all_registers -clock $launch] -to [get_clocks $capture] 889
      set_false_path -hold -from [all_registers -clock $launch] -to [get_clocks $capture]
    }
  }
}

# The resets are asserted without a clock. rst_n and rst_reg_n pass their
# synchronizers and trst_n clears the TAP directly, so each is bounded to one
# core period and needs no hold check. The shift mode drives rst_n and
# rst_reg_n as data instead and times them itself.
if {[info exists resets_as_data] && $resets_as_data} {
  set async_resets [get_ports trst_n]
} else {
  set async_resets [get_ports {rst_n rst_reg_n trst_n}]
}
set_max_delay -ignore_clock_latency -from $async_resets 889
set_false_path -hold -from $async_resets
