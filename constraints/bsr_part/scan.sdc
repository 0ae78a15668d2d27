# ============================================================================
# scan.sdc
# Scan chain ports of bsr_part
# ============================================================================

# clk chains, 40% of the period
set core [at_mean_arrival clk]
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay  {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0            [get_ports {scan_out[*]}]
