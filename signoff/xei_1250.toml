# ============================================================================
# xei_1250.toml : sign-off configuration of the 1.25 GHz grade
# ============================================================================

include = ["signoff/xei_1250.limits.toml", "signoff/xei_1250.power.toml", "signoff/eco5_faults.toml"]
design  = "design_1250.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow_1250/results/asap7/xei/g1250/1_2_yosys.v"
def   = "build/flow_1250/results/asap7/xei/g1250/6_final.def"
gds   = "build/flow_1250/results/asap7/xei/g1250/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Goals of the 1.25 GHz grade
# ----------------------------------------------------------------------------
# Release 1.3 drew 43.34 mW at 1.0625 GHz on the workload: 26.47 mW of
# standard cells, 2.47 mW of SRAM Liberty power and 8 x 1.8 mW for the SRAMs.
# Scaled to 1.25 GHz, with 2.12 mW for each SRAM, that is 31.14 + 2.91 +
# 16.96 = 51.0 mW. The goal leaves about 10% for the faster adders, buffers
# and hold repair that the faster grade adds.
[[goal]]
figure = "power_mw"
max    = 56.0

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
files    = ["build/eco4/tb/xei_tb_pkg.sv", "build/eco4/tb/xei_tb_axi.sv", "build/eco4/tb/xei_tb_capture.sv",
            "build/eco4/tb/xei_tb_seed.sv", "tests/xei_mutant_tb.sv"]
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
# The bump array of specification section 9: 40 um apart for each rail in x
# and y, VDD from (24, 24) um and VSS from (44, 44) um of the die origin, with
# 14 um square pads. Each bump feeds the M9 straps of its rail under its pad
# at points 2 um apart. One point for each bump read 4.6% of drop on VDD when
# it stood 2.8 um off an M8 strap of its rail, against 1.4% on the crossing.
# The points stand in signoff/xei_1250.power.toml, which make power-sources writes
# from the routed DEF. The committed copy must equal the one that the build
# writes.
[[rebuilt]]
committed = "signoff/xei_1250.power.toml"
built     = "build/flow_1250/xei_1250.power.toml"

# ----------------------------------------------------------------------------
# Own checks in the modes of a given outline, each on its bad input
# ----------------------------------------------------------------------------
# The other own checks run as in signoff/xei.toml, which plants their faults.
[[fault]]
name    = "utilization_outline_halo"
patch   = "tests/faults/utilization_outline_halo.patch"
command = "make GRADE=xei_1250 check-utilization THREADS=4 CHECK_THREADS=4"
says    = "FAIL  starting utilization of the floorplan"
needs   = [
    "build/flow_1250/results/asap7/xei/g1250/2_floorplan.odb",
    "build/flow_1250/results/asap7/xei/g1250/3_place.odb",
    "build/flow_1250/results/asap7/xei/g1250/6_final.def",
]

[[fault]]
name    = "floorplan_outline_cells_doubled"
build   = "awk -f tests/cases/placed_cells_doubled.awk build/flow_1250/placed.def build/flow_1250/placed.def > build/flow_1250/placed_doubled.def && mv build/flow_1250/placed_doubled.def build/flow_1250/placed.def"
command = "make GRADE=xei_1250 check-floorplan THREADS=4 CHECK_THREADS=4"
says    = "FAIL  utilization"
needs   = [
    "build/flow_1250/placed.def",
    "build/flow_1250/synth/synth.v",
    "build/flow_1250/results/asap7/xei/g1250/1_synth.odb",
    "build/flow_1250/results/asap7/xei/g1250/2_floorplan.odb",
    "build/flow_1250/results/asap7/xei/g1250/3_3_place_gp.odb",
    "build/flow_1250/results/asap7/xei/g1250/3_place.odb",
]

# ----------------------------------------------------------------------------
# Hand-off views, written by make GRADE=xei_1250 views and copied by
# make GRADE=xei_1250 handoff
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/xei_1250.lef"
built     = "build/flow_1250/views/xei_1250.lef"

[[rebuilt]]
committed = "handoff/xei_1250_ss.lib"
built     = "build/flow_1250/views/xei_1250_ss.lib"

[[rebuilt]]
committed = "handoff/xei_1250_tt.lib"
built     = "build/flow_1250/views/xei_1250_tt.lib"

[[rebuilt]]
committed = "handoff/xei_1250_ff.lib"
built     = "build/flow_1250/views/xei_1250_ff.lib"

[[rebuilt]]
committed = "handoff/xei_1250_func.sdc"
built     = "build/flow_1250/views/xei_1250_func.sdc"

[[rebuilt]]
committed = "handoff/xei_1250_shift.sdc"
built     = "build/flow_1250/views/xei_1250_shift.sdc"
