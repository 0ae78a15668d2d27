# ============================================================================
# write_netlist.tcl
# Verilog netlist of a placed or routed database
# ============================================================================

read_db $::env(NETLIST_ODB)

# Taps, fill and decaps carry no logic and have no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
