# ============================================================================
# bsr_part.toml
# Sign-off configuration of the partition
# ============================================================================

include = "signoff/bsr_part.limits.toml"
design  = "designs/bsr_part.json"

[files]
synth = "build/bsr_part/1_synth.v"
odb   = "build/bsr_part/6_final.odb"
gds   = "build/bsr_part/6_final.gds"

# The abstract and timing views handed to the top, committed; make
# views-part writes them again from the routed partition
[[rebuilt]]
committed = "views/bsr_part/*"
built     = "build/bsr_part/views/*"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/bsr_part/func.sdc", "constraints/bsr_part/scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bsr_part/shift.sdc", "constraints/bsr_part/scan.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/bsr_part/mbist.sdc", "constraints/bsr_part/scan.sdc"]

# ============================================================================
# Port budgets of the project's own
# ============================================================================

# Test ports, 40% of the period
[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Top registers across the middle channel (derived in common.sdc)
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# The partition is tested where it stands, in the top's bench, which holds
# the captured-image buffer too
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# ============================================================================
# Power
# ============================================================================

# The partition is fed over its M6 supply pins, where the top's M7 straps
# join it; the drop from the bumps down to those pins is the top's share.
[power]
workload = "test=virus"
mode     = "func"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement"
