# ============================================================================
# layers.tcl
# Routing layers of the top level
# ============================================================================

# M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7
