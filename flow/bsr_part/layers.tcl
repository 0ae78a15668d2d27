# ============================================================================
# layers.tcl
# Routing layers of the partition
# ============================================================================

# M1 carries the cell rails; supply pins and straps top out on M6
set_routing_layers -signal M2-M6 -clock M4-M6
