# ============================================================================
# xei_eco3.toml : sign-off of engineering change 3, 1.0625 GHz grade
# ============================================================================

include = ["signoff/xei.limits.toml", "signoff/xei.power.toml", "signoff/eco3_faults.toml"]

design  = "eco/xei_eco3.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/eco3/synth/synth.v"
def   = "build/flow/results/asap7/xei/base_eco3/6_final.def"
gds   = "build/flow/results/asap7/xei/base_eco3/6_final.gds"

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
start  = "build/flow/results/asap7/xei/base_spare/6_final.def"
keep   = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------
# Every goal of the grade holds after the change: release 1.3's power and
# cell area goals. No cell is added, moved, removed or resized.
[[goal]]
figure = "power_mw"
max    = 44.1

[[goal]]
figure = "cell_area_um2"
max    = 7019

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

[[mode]]
name = "shift"
sdc  = ["constraints/xei_shift.sdc"]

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
# Own checks of the change's layout, on bad inputs
# ----------------------------------------------------------------------------
# A used spare's input is taken back to its group's tie net in the final
# netlist, so the spare check must find it off the net that the patch gives.
[[fault]]
name    = "used_spare_input_tied"
build   = '''sed -i 's/^ AND2x2_ASAP7_75t_L spare_c6_r3_g0_and2_0 (.A(_45434_),$/ AND2x2_ASAP7_75t_L spare_c6_r3_g0_and2_0 (.A(spare_c6_r3_g0_low),/' build/flow/results/asap7/xei/base_eco3/6_final.v && grep -q 'spare_c6_r3_g0_and2_0 (.A(spare_c6_r3_g0_low),$' build/flow/results/asap7/xei/base_eco3/6_final.v'''
command = "make ECO=eco3 check-spares"
says    = "FAIL  spare cells"
needs   = [
    "build/flow/spare/spare_plan.tsv",
    "build/flow/results/asap7/xei/base_eco2/6_final.def",
    "build/flow/results/asap7/xei/base_spare/6_final.v",
    "build/flow/results/asap7/xei/base_spare/6_final.def",
    "build/flow/results/asap7/xei/base_eco3/6_final.v",
    "build/flow/results/asap7/xei/base_eco3/6_final.def",
    "build/flow/eco3/spare/patch.tcl",
]

# A net outside the patch gets a V6 via where its V5 via stood, so the check
# of the held layers must find a changed net and changed shapes on M6, M7, V5
# and V6.
[[fault]]
name    = "held_via_changed"
build   = '''sed -i '0,/^      NEW M5 ( 147132 106704 ) VIA56$/s//      NEW M5 ( 147132 106704 ) VIA67/' build/flow/results/asap7/xei/base_eco3/6_final.def && grep -q '^      NEW M5 ( 147132 106704 ) VIA67$' build/flow/results/asap7/xei/base_eco3/6_final.def'''
command = "make ECO=eco3 check-eco3-layers"
says    = "FAIL  1 nets outside the changed list differ"
needs   = [
    "build/flow/results/asap7/xei/base_spare/6_final.def",
    "build/flow/results/asap7/xei/base_eco3/6_final.def",
    "build/flow/results/asap7/xei/base_eco3/eco3_nets.tsv",
]

# The patched RTL copy reads ID revision 1, so the change's netlist no longer
# equals it. The build is not remade: the damaged copy is not a prerequisite
# of the layout.
[[fault]]
name    = "equiv_eco3_revision"
build   = '''sed -i "s/32'h5845_4902/32'h5845_4901/" build/eco3/rtl/xei_axi_regs.sv && grep -q "32'h5845_4901" build/eco3/rtl/xei_axi_regs.sv'''
command = "make ECO=eco3 equiv"
says    = "Verdict: NOT-EQUIVALENT"
needs   = [
    "build/flow/eco3/synth/synth.v",
    "build/flow/eco3/synth/stages/adders.v",
    "build/flow/eco3/synth/stages/cells.v",
    "build/flow/eco3/synth/stages/clean.v",
    "build/flow/eco3/synth/stages/filled.v",
    "build/flow/eco3/synth/stages/hints.lec",
    "build/flow/eco3/synth/stages/joined.v",
    "build/flow/eco3/synth/stages/ladder.txt",
    "build/flow/eco3/synth/stages/mapped.v",
    "build/flow/eco3/synth/stages/merged.v",
    "build/flow/eco3/synth/stages/picked.v",
    "build/flow/eco3/synth/stages/read.v",
    "build/flow/eco3/synth/stages/sized.v",
    "build/flow/eco3/synth/stages/sums.v",
    "build/flow/eco3/synth/stages/tidied.v",
    "build/flow/eco3/synth/stages/w1.v",
    "build/flow/eco3/synth/stages/w2.v",
    "build/flow/eco3/synth/stages/w3.v",
    "build/flow/eco3/synth/stages/w4.v",
    "build/flow/eco3/synth/stages/words.v",
    "build/flow/spare/spare_plan.tsv",
    "build/flow/results/asap7/xei/base_eco2/6_final.def",
    "build/flow/results/asap7/xei/base_spare/6_final.v",
    "build/flow/results/asap7/xei/base_spare/6_final.def",
    "build/flow/results/asap7/xei/base_spare/6_final.odb",
    "build/flow/eco3/spare/patch.tcl",
    "build/flow/results/asap7/xei/base_eco3/5_1_eco3.odb",
    "build/flow/results/asap7/xei/base_eco3/5_route.odb",
    "build/flow/results/asap7/xei/base_eco3/6_final.odb",
]

# ----------------------------------------------------------------------------
# Hand-off views, written by make ECO=eco3 views and copied by make ECO=eco3
# handoff
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/xei_eco3.lef"
built     = "build/flow/views_eco3/xei_eco3.lef"

[[rebuilt]]
committed = "handoff/xei_eco3_ss.lib"
built     = "build/flow/views_eco3/xei_eco3_ss.lib"

[[rebuilt]]
committed = "handoff/xei_eco3_tt.lib"
built     = "build/flow/views_eco3/xei_eco3_tt.lib"

[[rebuilt]]
committed = "handoff/xei_eco3_ff.lib"
built     = "build/flow/views_eco3/xei_eco3_ff.lib"

[[rebuilt]]
committed = "handoff/xei_eco3_func.sdc"
built     = "build/flow/views_eco3/xei_eco3_func.sdc"

[[rebuilt]]
committed = "handoff/xei_eco3_shift.sdc"
built     = "build/flow/views_eco3/xei_eco3_shift.sdc"
