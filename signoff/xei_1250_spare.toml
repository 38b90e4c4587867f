# ============================================================================
# xei_1250_spare.toml : sign-off of the spare layout, 1.25 GHz grade
# ============================================================================

include = ["signoff/xei_1250.limits.toml", "signoff/xei_1250.power.toml"]

# The planted faults of the spare check and of the spare layout's equivalence
# check are in signoff/xei_spare.toml: both grades run the same scripts.

# The spare layout keeps the RTL and testbench of engineering change 2.
design  = "eco/xei_1250_eco2.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow_1250/eco2/synth/synth.v"
def   = "build/flow_1250/results/asap7/xei/g1250_spare/6_final.def"
gds   = "build/flow_1250/results/asap7/xei/g1250_spare/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# The frozen layout
# ----------------------------------------------------------------------------
# The spare groups stand in free sites of the routed layout of engineering
# change 2. No start cell moves or changes, and only the groups' tie nets are
# routed. The supply layers M8 and M9 and their vias stay as they are.
[frozen]
start  = "build/flow_1250/results/asap7/xei/g1250_eco2/6_final.def"
keep   = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_*_sdff_*"]
reason = "the spare scan flops (one in each group) have their clock, data, scan input and scan enable on their group's TIELO net and drive nothing, but the clock_tree and logic checks count every new flip-flop as a new clock sink and register"

# ----------------------------------------------------------------------------
# Goals of the spare layout
# ----------------------------------------------------------------------------
# The power goal of the grade holds with the spares. The plan of the grade
# places 1,598 spare cells.
[[goal]]
figure = "power_mw"
max    = 56.0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1598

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
files    = ["build/eco2/tb/xei_tb_pkg.sv", "build/eco2/tb/xei_tb_axi.sv", "build/eco2/tb/xei_tb_capture.sv",
            "build/eco2/tb/xei_tb_seed.sv", "build/eco2/tb/xei_tail_tb.sv"]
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
files    = ["build/eco2/tb/xei_tb_pkg.sv", "build/eco2/tb/xei_tb_axi.sv", "build/eco2/tb/xei_tb_capture.sv", "build/eco2/tb/xei_tb_seed.sv",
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
# Hand-off views, written by make ECO=spare views and copied by make ECO=spare
# handoff
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/xei_1250_spare.lef"
built     = "build/flow_1250/views_spare/xei_1250_spare.lef"

[[rebuilt]]
committed = "handoff/xei_1250_spare_ss.lib"
built     = "build/flow_1250/views_spare/xei_1250_spare_ss.lib"

[[rebuilt]]
committed = "handoff/xei_1250_spare_tt.lib"
built     = "build/flow_1250/views_spare/xei_1250_spare_tt.lib"

[[rebuilt]]
committed = "handoff/xei_1250_spare_ff.lib"
built     = "build/flow_1250/views_spare/xei_1250_spare_ff.lib"

[[rebuilt]]
committed = "handoff/xei_1250_spare_func.sdc"
built     = "build/flow_1250/views_spare/xei_1250_spare_func.sdc"

[[rebuilt]]
committed = "handoff/xei_1250_spare_shift.sdc"
built     = "build/flow_1250/views_spare/xei_1250_spare_shift.sdc"
