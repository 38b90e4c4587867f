# ============================================================================
# xei_eco1.toml : sign-off of engineering change 1, 1.0625 GHz grade
# ============================================================================

include = ["signoff/xei.limits.toml", "signoff/xei.power.toml", "signoff/eco1_faults.toml"]
design  = "eco/xei_eco1.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/eco1/synth/synth.v"
def   = "build/flow/results/asap7/xei/base_eco1/6_final.def"
gds   = "build/flow/results/asap7/xei/base_eco1/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# The frozen layout
# ----------------------------------------------------------------------------
# The ECO starts from the routed layout of release 1.4 of the grade. Only its
# new cells were placed, and only the nets on them routed again.
[frozen]
start  = "build/flow/results/asap7/xei/base/6_final.def"
keep   = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
    "u_pass_sequencer.saturated$_DFFE_PP_",
    "_79703_",
    "_79702_",
    "_79701_",
    "_79682_",
    "_79689_",
    "_79694_",
    "_79700_",
]
reason = "the new register u_pass_sequencer.saturated is a new sink of the leaf clock net of its neighbours in the pass sequencer, and the gates listed after it drove only the old data input of s_axi_rdata[5], so the ECO removed them as dead"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
# Every goal of the grade holds after the ECO: release 1.3's power and cell
# area goals.
[[goal]]
figure = "power_mw"
max    = 44.1

[[goal]]
figure = "cell_area_um2"
max    = 7019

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

[[mode]]
name = "shift"
sdc  = ["constraints/xei_shift.sdc"]

# ----------------------------------------------------------------------------
# Testbench of pass 3 and the passes around it
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "xei_tail_tb"
files    = ["build/eco1/tb/xei_tb_pkg.sv", "build/eco1/tb/xei_tb_axi.sv", "build/eco1/tb/xei_tb_capture.sv",
            "build/eco1/tb/xei_tb_seed.sv", "build/eco1/tb/xei_tail_tb.sv"]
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
files    = ["build/eco1/tb/xei_tb_pkg.sv", "build/eco1/tb/xei_tb_axi.sv", "build/eco1/tb/xei_tb_capture.sv", "build/eco1/tb/xei_tb_seed.sv",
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
# Own check of the ECO's layout, on its bad input
# ----------------------------------------------------------------------------
# The patched RTL copy reads the flag inverted into STATUS bit 5, so the ECO's
# netlist no longer equals it. A copy that drops the flag from STATUS lets
# synthesis remove the register, and the proof then ends undecided (exit 2),
# which fails too but names no difference. The build is not remade: the damaged copy is not a
# prerequisite of the layout.
[[fault]]
name    = "equiv_status_bit_5"
build   = '''sed -i 's/status\[5\]     = saturated;/status[5]     = !saturated;/' build/eco1/rtl/xei_axi_regs.sv && grep -q 'status\[5\]     = !saturated;' build/eco1/rtl/xei_axi_regs.sv'''
command = "make ECO=eco1 equiv"
says    = "Verdict: NOT-EQUIVALENT"
needs   = [
    "build/flow/results/asap7/xei/base/6_final.odb",
    "build/flow/results/asap7/xei/base/6_final.v",
    "build/flow/eco1/synth/synth.v",
    "build/flow/eco1/synth/stages/adders.v",
    "build/flow/eco1/synth/stages/cells.v",
    "build/flow/eco1/synth/stages/clean.v",
    "build/flow/eco1/synth/stages/filled.v",
    "build/flow/eco1/synth/stages/hints.lec",
    "build/flow/eco1/synth/stages/joined.v",
    "build/flow/eco1/synth/stages/ladder.txt",
    "build/flow/eco1/synth/stages/mapped.v",
    "build/flow/eco1/synth/stages/merged.v",
    "build/flow/eco1/synth/stages/picked.v",
    "build/flow/eco1/synth/stages/read.v",
    "build/flow/eco1/synth/stages/sized.v",
    "build/flow/eco1/synth/stages/sums.v",
    "build/flow/eco1/synth/stages/tidied.v",
    "build/flow/eco1/synth/stages/w1.v",
    "build/flow/eco1/synth/stages/w2.v",
    "build/flow/eco1/synth/stages/w3.v",
    "build/flow/eco1/synth/stages/w4.v",
    "build/flow/eco1/synth/stages/words.v",
    "build/flow/results/asap7/xei/base_eco1/5_1_eco.odb",
    "build/flow/results/asap7/xei/base_eco1/5_4_eco_shift.odb",
    "build/flow/results/asap7/xei/base_eco1/5_route.odb",
    "build/flow/results/asap7/xei/base_eco1/6_final.odb",
]

# ----------------------------------------------------------------------------
# Hand-off views, written by make ECO=eco1 views and copied by make ECO=eco1
# handoff
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/xei_eco1.lef"
built     = "build/flow/views_eco1/xei_eco1.lef"

[[rebuilt]]
committed = "handoff/xei_eco1_ss.lib"
built     = "build/flow/views_eco1/xei_eco1_ss.lib"

[[rebuilt]]
committed = "handoff/xei_eco1_tt.lib"
built     = "build/flow/views_eco1/xei_eco1_tt.lib"

[[rebuilt]]
committed = "handoff/xei_eco1_ff.lib"
built     = "build/flow/views_eco1/xei_eco1_ff.lib"

[[rebuilt]]
committed = "handoff/xei_eco1_func.sdc"
built     = "build/flow/views_eco1/xei_eco1_func.sdc"

[[rebuilt]]
committed = "handoff/xei_eco1_shift.sdc"
built     = "build/flow/views_eco1/xei_eco1_shift.sdc"
