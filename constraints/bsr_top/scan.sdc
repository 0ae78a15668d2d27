# ============================================================================
# scan.sdc
# Scan chain ports of bsr_top
# ============================================================================
# Chains 0 to 43 shift on clk, 44 on clk_reg and 45 on tck. Each port gets
# 40% of its chain clock's period.

# clk chains
set core [at_mean_arrival clk]
set core_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set core_inputs  {}
set core_outputs {}
for {set chain 0} {$chain < 44} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max $core_budget $core_inputs
set_input_delay  {*}$core -min 0            $core_inputs
set_output_delay {*}$core -max $core_budget $core_outputs
set_output_delay {*}$core -min 0            $core_outputs

# clk_reg chain
set register [at_mean_arrival clk_reg]
set register_budget [expr {0.4 * [get_property [get_clocks clk_reg] period]}]
set_input_delay  {*}$register -max $register_budget [get_ports {scan_in[44]}]
set_input_delay  {*}$register -min 0                [get_ports {scan_in[44]}]
set_output_delay {*}$register -max $register_budget [get_ports {scan_out[44]}]
set_output_delay {*}$register -min 0                [get_ports {scan_out[44]}]

# tck chain
set tap [at_mean_arrival tck]
set tap_budget [expr {0.4 * [get_property [get_clocks tck] period]}]
set_input_delay  {*}$tap -max $tap_budget [get_ports {scan_in[45]}]
set_input_delay  {*}$tap -min 0           [get_ports {scan_in[45]}]
set_output_delay {*}$tap -max $tap_budget [get_ports {scan_out[45]}]
set_output_delay {*}$tap -min 0           [get_ports {scan_out[45]}]
