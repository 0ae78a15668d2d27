# ============================================================================
# bsr_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/bsr_top.limits.toml"
design  = "design.json"

[files]
synth = "build/bsr_top/1_synth.v"
odb   = "build/bsr_top/6_final.odb"
gds   = "build/bsr_top/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/bsr_top/func.sdc", "constraints/bsr_top/scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bsr_top/shift.sdc", "constraints/bsr_top/scan.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/bsr_top/mbist.sdc", "constraints/bsr_top/scan.sdc"]

# ============================================================================
# Port budgets of the project's own
# ============================================================================

# Shift mode keeps the functional budgets
[[timing.port]]
name      = ["ref_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["cap_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["dfct_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = ["pt_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Test ports, 40% of the period of their own clock
[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode", "tms", "tdi", "tdo"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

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

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "bsr_part"
lef  = "build/bsr_part/views/bsr_part.lef"
gds  = "build/bsr_part/6_final.gds"
lib  = { slow = "build/bsr_part/views/bsr_part_slow.lib", typical = "build/bsr_part/views/bsr_part_typical.lib", fast = "build/bsr_part/views/bsr_part_fast.lib" }

# ============================================================================
# Power
# ============================================================================

# Bumps on M9 over the whole die, VDD and VSS alternating, so each rail's
# bumps stand 71 um apart. The die size is the plan's until the floorplan
# fixes it.
[power]
workload = "test=virus"
mode     = "func"
# bump array begin
# die 350 x 370 um, pitch 50 um, on M9; regenerate with scripts/bump_sources.py
sources.VDD = [
  ["M9", 25.0, 35.0],
  ["M9", 125.0, 35.0],
  ["M9", 225.0, 35.0],
  ["M9", 325.0, 35.0],
  ["M9", 75.0, 85.0],
  ["M9", 175.0, 85.0],
  ["M9", 275.0, 85.0],
  ["M9", 25.0, 135.0],
  ["M9", 125.0, 135.0],
  ["M9", 225.0, 135.0],
  ["M9", 325.0, 135.0],
  ["M9", 75.0, 185.0],
  ["M9", 175.0, 185.0],
  ["M9", 275.0, 185.0],
  ["M9", 25.0, 235.0],
  ["M9", 125.0, 235.0],
  ["M9", 225.0, 235.0],
  ["M9", 325.0, 235.0],
  ["M9", 75.0, 285.0],
  ["M9", 175.0, 285.0],
  ["M9", 275.0, 285.0],
  ["M9", 25.0, 335.0],
  ["M9", 125.0, 335.0],
  ["M9", 225.0, 335.0],
  ["M9", 325.0, 335.0],
]
sources.VSS = [
  ["M9", 75.0, 35.0],
  ["M9", 175.0, 35.0],
  ["M9", 275.0, 35.0],
  ["M9", 25.0, 85.0],
  ["M9", 125.0, 85.0],
  ["M9", 225.0, 85.0],
  ["M9", 325.0, 85.0],
  ["M9", 75.0, 135.0],
  ["M9", 175.0, 135.0],
  ["M9", 275.0, 135.0],
  ["M9", 25.0, 185.0],
  ["M9", 125.0, 185.0],
  ["M9", 225.0, 185.0],
  ["M9", 325.0, 185.0],
  ["M9", 75.0, 235.0],
  ["M9", 175.0, 235.0],
  ["M9", 275.0, 235.0],
  ["M9", 25.0, 285.0],
  ["M9", 125.0, 285.0],
  ["M9", 225.0, 285.0],
  ["M9", 325.0, 285.0],
  ["M9", 75.0, 335.0],
  ["M9", 175.0, 335.0],
  ["M9", 275.0, 335.0],
]
# bump array end

# ============================================================================
# Crossings
# ============================================================================

# Scan test bypasses the reset synchronizers with test_mode
[[crossing]]
scheme = "other"
from   = ["rst_n", "rst_reg_n"]
modes  = ["shift"]
reason = "test_mode routes the reset pins around their synchronizers, and the tester drives them as data at the shift clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_reg_n"]
modes  = ["func", "mbist"]
reason = "asserted without a clock, synchronized in assertion and release by bsr_rst_sync"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "asynchronous clear of the TAP state, instruction and tdo registers; released with tck stopped or tms high, so the TAP stays in Test-Logic-Reset"

# Register port bridge
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_level"]
reason = "four-phase request level from clk_reg to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_ack"]
reason = "four-phase acknowledge level from clk to clk_reg"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_write", "u_regs.hold_address", "u_regs.hold_data", "u_regs.core_read_data"]
reason = "held stable from before the request rises until after the acknowledge falls, and read only behind the synchronized request or acknowledge"

# Memory BIST
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.run", "u_tap.instruction"]
reason = "BIST request from tck to clk, the run bit qualified by the decoded instruction"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.bist_done", "u_mbist_ctrl.bist_busy"]
reason = "BIST status levels from clk to tck"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_ctrl.bist_fail"]
reason = "fail bits hold while DONE is 1, and the TAP captures them only behind the synchronized DONE"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement"
