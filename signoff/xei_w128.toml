# ============================================================================
# xei_w128.toml : sign-off configuration of the wide-word derivative
# ============================================================================

include = ["signoff/xei_w128.limits.toml", "signoff/xei_w128.power.toml", "signoff/w128_faults.toml"]
design  = "design_w128.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow_w128/results/asap7/xei/w128/1_2_yosys.v"
def   = "build/flow_w128/results/asap7/xei/w128/6_final.def"
gds   = "build/flow_w128/results/asap7/xei/w128/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Goals of the 1.0625 GHz grade
# ----------------------------------------------------------------------------
# The derivative carries the goals of release 1.3 of the grade: 44.1 mW at
# TT on the workload, each 256 x 128 SRAM counted at the 3.6 mW of the
# limits, and 7,019 um2 of cells. Its third goal, 2,575 hold repair cells at
# most, is held by make GRADE=xei_w128 check-hold-cells.
[[goal]]
figure = "power_mw"
max    = 44.1

[[goal]]
figure = "cell_area_um2"
max    = 7019

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# XEI_SRAM selects the derate of the 256 x 128 SRAM in both modes.
[[mode]]
name = "func"
sdc  = ["constraints/xei_func.sdc"]
vars = { XEI_SRAM = "fakeram_256x128" }

[[mode]]
name = "shift"
sdc  = ["constraints/xei_shift.sdc"]
vars = { XEI_SRAM = "fakeram_256x128" }

# ----------------------------------------------------------------------------
# Testbench of pass 3 and the passes around it
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "xei_tail_tb"
files    = ["build/eco4/tb/xei_tb_pkg.sv", "build/eco4/tb/xei_tb_axi.sv", "build/eco4/tb/xei_tb_capture.sv",
            "build/eco4/tb/xei_tb_seed.sv", "build/eco4/tb/xei_tail_tb.sv"]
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
files    = ["build/eco4/tb/xei_tb_pkg.sv", "build/eco4/tb/xei_tb_axi.sv", "build/eco4/tb/xei_tb_capture.sv", "build/eco4/tb/xei_tb_seed.sv",
            "tests/xei_mutant_tb.sv"]
plusargs = ["+test=coef_window"]

# ----------------------------------------------------------------------------
# Testbench of core resets against a running AXI port
# ----------------------------------------------------------------------------
# Its master runs on a divider of its own, set in step at power-up, so a
# moved axi_clk phase or a ready that falls between axi_clk edges shows as
# a lost or doubled handshake. In reset_release a master that takes
# axi_phase as its clock enable meets both resets released in each order,
# and a handshake on an undivided axi_clk edge fails the run.
[[extra_bench]]
top      = "xei_reset_tb"
files    = ["tests/xei_reset_tb.sv"]
plusargs = ["+test=reset_lengths", "+test=reset_points", "+test=reset_release", "+test=reset_overlap"]

# ----------------------------------------------------------------------------
# Testbench of the derivative's write, read and replay schedules
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "xei_w128_tb"
files    = ["build/eco4/tb/xei_tb_pkg.sv", "build/eco4/tb/xei_tb_axi.sv", "build/eco4/tb/xei_tb_capture.sv", "build/eco4/tb/xei_tb_seed.sv",
            "tests/xei_w128_tb.sv"]
plusargs = ["+test=capture_gather", "+test=gather_backpressure", "+test=gather_abort", "+test=replay_parts",
            "+test=window_parts"]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The AXI side's synchronizer gates its second stage with the copy of
# axi_rst_n on clk. That copy falls with the pin, at the same time as the
# clear of the flop that it reaches, and rises at a clk edge, where the path
# into axi_clk is timed as every path between the two clocks is.
[[crossing]]
scheme   = "other"
from     = ["axi_rst_n"]
to       = ["u_axi_reset_sync.rst_n_sync*"]
reason   = "the release of the AXI side waits for the synchronizer of axi_rst_n on clk; that synchronizer's output falls only with the pin, which clears the flop that it reaches at the same time, and rises at a clk edge on a timed single-cycle path into axi_clk"

[[crossing]]
scheme   = "reset"
from     = ["rst_n", "axi_rst_n"]
gated_by = ["u_core_reset_axi_sync.data_sync*"]
reason   = "asynchronous assertion at the pins, released by a two-stage synchronizer on each clock; the core's own synchronizer releases only once the AXI side has taken the core reset"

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
# Supply feed points
# ----------------------------------------------------------------------------
# The bump array of specification section 9.2 on the grade's die, written
# by make GRADE=xei_w128 power-sources from the routed DEF. The committed
# copy must equal the one that the build writes.
[[rebuilt]]
committed = "signoff/xei_w128.power.toml"
built     = "build/flow_w128/xei_w128.power.toml"

# ----------------------------------------------------------------------------
# Own checks of the derivative's layout, on bad inputs
# ----------------------------------------------------------------------------
# The utilization bounds come from the design file. Each fault points the
# checks at a copy of its floorplan entry with one bound moved.
[[fault]]
name    = "w128_final_utilization_bound"
patch   = "tests/faults/w128_final_utilization_555.patch"
command = "make GRADE=xei_w128 check-utilization THREADS=4 CHECK_THREADS=4"
says    = "FAIL  final utilization"
needs   = [
    "build/flow_w128/results/asap7/xei/w128/2_floorplan.odb",
    "build/flow_w128/results/asap7/xei/w128/3_place.odb",
    "build/flow_w128/results/asap7/xei/w128/6_final.def",
]

# A start bounded at 54.5% to 55% lies above the floorplan's start.
[[fault]]
name    = "w128_start_utilization_bound"
patch   = "tests/faults/w128_start_utilization_545.patch"
command = "make GRADE=xei_w128 check-utilization THREADS=4 CHECK_THREADS=4"
says    = "FAIL  starting utilization"
needs   = [
    "build/flow_w128/results/asap7/xei/w128/2_floorplan.odb",
    "build/flow_w128/results/asap7/xei/w128/3_place.odb",
    "build/flow_w128/results/asap7/xei/w128/6_final.def",
]

# The goal of 2,575 hold repair cells is set under the layout's count.
[[fault]]
name    = "w128_hold_cells_bound"
patch   = "tests/faults/hold_cells_bound_300.patch"
command = "make GRADE=xei_w128 check-hold-cells"
says    = "FAIL  hold repair cells"
needs   = ["build/flow_w128/results/asap7/xei/w128/6_final.odb"]

# A spare's input is taken off its group's tie net in the final netlist.
[[fault]]
name    = "w128_spare_input_loose"
build   = '''sed -i 's/^ AND2x2_ASAP7_75t_L spare_c4_r3_g0_and2_0 (.A(spare_c4_r3_g0_low),$/ AND2x2_ASAP7_75t_L spare_c4_r3_g0_and2_0 (.A(clk),/' build/flow_w128/results/asap7/xei/w128/6_final.v && grep -q 'spare_c4_r3_g0_and2_0 (.A(clk),$' build/flow_w128/results/asap7/xei/w128/6_final.v'''
command = "make GRADE=xei_w128 check-spares"
says    = "FAIL  spare cells"
needs   = [
    "build/flow_w128/spare/spare_plan.tsv",
    "build/flow_w128/spare/5_4_eco_func.v",
    "build/flow_w128/results/asap7/xei/w128/6_final.v",
    "build/flow_w128/results/asap7/xei/w128/6_final.def",
]

# The clock pin of the built abstract is moved by one M7 track pitch, so the
# abstract no longer takes the grade's place in the PHY.
[[fault]]
name    = "w128_abstract_pin_moved"
build   = '''sed -i 's/^        RECT  4.032 0 4.064 0.07 ;$/        RECT  4.464 0 4.496 0.07 ;/' build/flow_w128/views/xei_w128.lef && grep -q '^        RECT  4.464 0 4.496 0.07 ;$' build/flow_w128/views/xei_w128.lef'''
command = "make GRADE=xei_w128 check-abstract"
says    = "FAIL  pin layers and rectangles"
needs   = ["build/flow_w128/views/xei_w128.lef"]

# ----------------------------------------------------------------------------
# Hand-off views, written by make GRADE=xei_w128 views and copied by
# make GRADE=xei_w128 handoff
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/xei_w128.lef"
built     = "build/flow_w128/views/xei_w128.lef"

[[rebuilt]]
committed = "handoff/xei_w128_ss.lib"
built     = "build/flow_w128/views/xei_w128_ss.lib"

[[rebuilt]]
committed = "handoff/xei_w128_tt.lib"
built     = "build/flow_w128/views/xei_w128_tt.lib"

[[rebuilt]]
committed = "handoff/xei_w128_ff.lib"
built     = "build/flow_w128/views/xei_w128_ff.lib"

[[rebuilt]]
committed = "handoff/xei_w128_func.sdc"
built     = "build/flow_w128/views/xei_w128_func.sdc"

[[rebuilt]]
committed = "handoff/xei_w128_shift.sdc"
built     = "build/flow_w128/views/xei_w128_shift.sdc"

# The GDS, netlist and parasitics of the hand-off are not committed. Each
# view that make GRADE=xei_w128 views writes must equal the routed layout's
# GDS and netlist and the parasitics that the timing models were written
# from.
[[rebuilt]]
committed = "build/flow_w128/results/asap7/xei/w128/6_final.gds"
built     = "build/flow_w128/views/xei_w128.gds"

[[rebuilt]]
committed = "build/flow_w128/results/asap7/xei/w128/6_final.v"
built     = "build/flow_w128/views/xei_w128.v"

[[rebuilt]]
committed = "build/flow_w128/results/asap7/xei/views/6_final.spef"
built     = "build/flow_w128/views/xei_w128.spef"
