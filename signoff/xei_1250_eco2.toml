# ============================================================================
# xei_1250_eco2.toml : sign-off of engineering change 2, 1.25 GHz grade
# ============================================================================

include = ["signoff/xei_1250.limits.toml", "signoff/xei_1250.power.toml"]

# The planted faults of the flag and of the ECO's equivalence check are in
# signoff/xei_eco2.toml: both grades build the same patched RTL and testbench
# and run the same scripts.
design  = "eco/xei_1250_eco2.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow_1250/eco2/synth/synth.v"
def   = "build/flow_1250/results/asap7/xei/g1250_eco2/6_final.def"
gds   = "build/flow_1250/results/asap7/xei/g1250_eco2/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# The frozen layout
# ----------------------------------------------------------------------------
# The ECO starts from the routed layout of engineering change 1 of the grade.
# It adds no register. Only its new cells were placed, and only the nets on
# them routed again.
[frozen]
start  = "build/flow_1250/results/asap7/xei/g1250_eco1/6_final.def"
keep   = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
    "_84657_",
    "_84798_",
    "eco1_33",
    "eco1_34",
    "eco1_35",
    "eco1_38",
    "eco1_36",
    "eco1_37",
]
reason = "each gate listed lay only in the old input cones of bit 15 of the quotient registers of the normalizer or of u_pass_sequencer.saturated, and the ECO removed it as dead once its last load was gone"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
# The power goal of the grade holds after the ECO.
[[goal]]
figure = "power_mw"
max    = 56.0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 60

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
# Hand-off views, written by make ECO=eco2 views and copied by make ECO=eco2
# handoff
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/xei_1250_eco2.lef"
built     = "build/flow_1250/views_eco2/xei_1250_eco2.lef"

[[rebuilt]]
committed = "handoff/xei_1250_eco2_ss.lib"
built     = "build/flow_1250/views_eco2/xei_1250_eco2_ss.lib"

[[rebuilt]]
committed = "handoff/xei_1250_eco2_tt.lib"
built     = "build/flow_1250/views_eco2/xei_1250_eco2_tt.lib"

[[rebuilt]]
committed = "handoff/xei_1250_eco2_ff.lib"
built     = "build/flow_1250/views_eco2/xei_1250_eco2_ff.lib"

[[rebuilt]]
committed = "handoff/xei_1250_eco2_func.sdc"
built     = "build/flow_1250/views_eco2/xei_1250_eco2_func.sdc"

[[rebuilt]]
committed = "handoff/xei_1250_eco2_shift.sdc"
built     = "build/flow_1250/views_eco2/xei_1250_eco2_shift.sdc"
