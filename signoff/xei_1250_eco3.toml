# ============================================================================
# xei_1250_eco3.toml : sign-off of engineering change 3, 1.25 GHz grade
# ============================================================================

include = ["signoff/xei_1250.limits.toml", "signoff/xei_1250.power.toml"]

# The planted faults of engineering change 3 are in signoff/xei_eco3.toml:
# both grades run the same patches and scripts.

design  = "eco/xei_1250_eco3.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow_1250/eco3/synth/synth.v"
def   = "build/flow_1250/results/asap7/xei/g1250_eco3/6_final.def"
gds   = "build/flow_1250/results/asap7/xei/g1250_eco3/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# The frozen layout
# ----------------------------------------------------------------------------
# Engineering change 3 is made in the metal and via layers alone, from the
# spares of the spare layout. No cell is added, moved, removed or resized,
# and the new wires stay on M1 to M5, so the base layers, M6 to M9 and the
# vias V5 to V8 are those of the spare layout.
[frozen]
start  = "build/flow_1250/results/asap7/xei/g1250_spare/6_final.def"
keep   = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------
# Every goal of the grade holds after the change: its power goal. No cell is added, moved, removed or resized.
[[goal]]
figure = "power_mw"
max    = 56.0

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xei_func.sdc"]
vars = { XEI_GRADE = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/xei_shift.sdc"]
vars = { XEI_GRADE = "1250" }

# ----------------------------------------------------------------------------
# Testbench of pass 3 and the passes around it
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "xei_tail_tb"
files    = ["build/eco3/tb/xei_tb_pkg.sv", "build/eco3/tb/xei_tb_axi.sv", "build/eco3/tb/xei_tb_capture.sv",
            "build/eco3/tb/xei_tb_seed.sv", "build/eco3/tb/xei_tail_tb.sv"]
plusargs = ["+test=abort_tail", "+test=reset_tail", "+test=stall_tail", "+test=replay_tail"]

# ----------------------------------------------------------------------------
# Testbench of the coefficient windows with every clock gate opened
# ----------------------------------------------------------------------------
# One edge of scan_en opens every clock gate of the RTL between a window
# read and its response, so that a register whose own load condition is
# wrong shows at the port. In the netlist scan_en also shifts the scan
# flops, so this bench is a test of the RTL alone, as extra benches are.
[[extra_bench]]
top      = "xei_mutant_tb"
files    = ["build/eco3/tb/xei_tb_pkg.sv", "build/eco3/tb/xei_tb_axi.sv", "build/eco3/tb/xei_tb_capture.sv", "build/eco3/tb/xei_tb_seed.sv",
            "tests/xei_mutant_tb.sv"]
plusargs = ["+test=coef_window"]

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# Writes reach only CONFIG bits 2:0 and 11:8 and COMMAND bits 2:0, in the two
# low byte lanes, so the other data bits and strobes are never read.
[[allow]]
what   = "unread_input"
reason = "write data bits and strobes outside the fields of the register map (Interface Specification, section 6.3)"
names  = [
    "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]",
    "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]",
    "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
    "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
    "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
    "s_axi_wstrb[2]", "s_axi_wstrb[3]",
]

# The tap index of a seed beat is a multiple of four.
[[allow]]
what   = "constant_output"
reason = "seed_tap bits 1:0 are zero, as the tap of a beat's first coefficient is a multiple of 4 (Interface Specification, section 5.1)"
names  = ["seed_tap[0]", "seed_tap[1]"]

# ----------------------------------------------------------------------------
# Hand-off views, written by make ECO=eco3 views and copied by make ECO=eco3
# handoff
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/xei_1250_eco3.lef"
built     = "build/flow_1250/views_eco3/xei_1250_eco3.lef"

[[rebuilt]]
committed = "handoff/xei_1250_eco3_ss.lib"
built     = "build/flow_1250/views_eco3/xei_1250_eco3_ss.lib"

[[rebuilt]]
committed = "handoff/xei_1250_eco3_tt.lib"
built     = "build/flow_1250/views_eco3/xei_1250_eco3_tt.lib"

[[rebuilt]]
committed = "handoff/xei_1250_eco3_ff.lib"
built     = "build/flow_1250/views_eco3/xei_1250_eco3_ff.lib"

[[rebuilt]]
committed = "handoff/xei_1250_eco3_func.sdc"
built     = "build/flow_1250/views_eco3/xei_1250_eco3_func.sdc"

[[rebuilt]]
committed = "handoff/xei_1250_eco3_shift.sdc"
built     = "build/flow_1250/views_eco3/xei_1250_eco3_shift.sdc"
