# ============================================================================
# xei.toml : sign-off configuration of the xei block
# ============================================================================

include = "signoff/xei.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/results/asap7/xei/base/1_synth.v"
def   = "build/flow/results/asap7/xei/base/6_final.def"
gds   = "build/flow/results/asap7/xei/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xei_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xei_shift.sdc"]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
reason = "asynchronous assertion at the pins, released by a two-stage synchronizer on each clock"

# ----------------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
