# ============================================================================
# xei.toml : sign-off configuration of the xei block
# ============================================================================

include = ["signoff/xei.limits.toml", "signoff/xei.power.toml", "signoff/eco5_faults.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/results/asap7/xei/base/1_2_yosys.v"
def   = "build/flow/results/asap7/xei/base/6_final.def"
gds   = "build/flow/results/asap7/xei/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Goals of release 1.3
# ----------------------------------------------------------------------------
# Release 1.3 repairs hold at its causes and must not cost power or area
# against release 1.2, which drew 44.08 mW at TT on the workload, SRAMs
# counted as the limits count them, on 7,019.15 um2 of cells.
[[goal]]
figure = "power_mw"
max    = 44.1

[[goal]]
figure = "cell_area_um2"
max    = 7019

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
# The points stand in signoff/xei.power.toml, which make power-sources writes
# from the routed DEF. The committed copy must equal the one that the build
# writes.
[[rebuilt]]
committed = "signoff/xei.power.toml"
built     = "build/flow/xei.power.toml"

# ----------------------------------------------------------------------------
# Own checks, each on its bad input of tests/cases
# ----------------------------------------------------------------------------
[[fault]]
name    = "floorplan_abutting_east"
build   = "cp tests/cases/floorplan_abutting_east.def build/flow/placed.def"
command = "make check-floorplan THREADS=4 CHECK_THREADS=4"
says    = "FAIL  east channel 10 um"
needs   = [
    "build/flow/placed.def",
    "build/flow/synth/synth.v",
    "build/flow/results/asap7/xei/base/1_synth.odb",
    "build/flow/results/asap7/xei/base/2_floorplan.odb",
    "build/flow/results/asap7/xei/base/3_3_place_gp.odb",
    "build/flow/results/asap7/xei/base/3_place.odb",
]

[[fault]]
name    = "clock_net_cut"
patch   = "tests/faults/clock_net_cut.patch"
command = "make check-clocks THREADS=4 CHECK_THREADS=4"
says    = "registers without a clock from a port"
needs   = ["build/flow/results/asap7/xei/base/6_final.odb", "build/flow/results/asap7/xei/base/6_final.spef"]

[[fault]]
name    = "slvt_over_limit"
build   = "cp tests/cases/slvt_over_limit.def build/flow/results/asap7/xei/base/6_final.def"
command = "make check-slvt THREADS=4 CHECK_THREADS=4"
says    = "FAIL  SLVT share of the cell count"
needs   = ["build/flow/results/asap7/xei/base/6_final.def"]

[[fault]]
name    = "utilization_sparse"
patch   = "tests/faults/utilization_sparse.patch"
command = "make check-utilization THREADS=4 CHECK_THREADS=4"
says    = "FAIL  starting utilization of the floorplan"
needs   = [
    "build/flow/results/asap7/xei/base/2_floorplan.odb",
    "build/flow/results/asap7/xei/base/3_place.odb",
    "build/flow/results/asap7/xei/base/6_final.def",
]

[[fault]]
name    = "flat_timing_tight"
patch   = "tests/faults/flat_timing_tight.patch"
command = "make check-flat-timing THREADS=4 CHECK_THREADS=4"
says    = "FAIL  SS worst setup"
needs   = ["build/flow/results/asap7/xei/base/6_final.odb", "build/flow/results/asap7/xei/base/6_final.spef"]

[[fault]]
name    = "scan_chain_broken"
patch   = "tests/faults/scan_chain_broken.patch"
command = "make check-scan-shift THREADS=4 CHECK_THREADS=4"
says    = "SCAN FAIL: 1 of 8 chains"
needs   = ["build/flow/results/asap7/xei/base/6_final.odb"]

# The dead clusters of the fourth pass keep their shift clock.
[[fault]]
name    = "tail_gating_off"
patch   = "tests/faults/tail_gating_off.patch"
command = "make sim-workload"
says    = "Assertion failed in xei_tb.dut.g_tail_check"

# The reset-free file list is added to the one that the check builds.
[[fault]]
name    = "xcheck_no_reset"
build   = "make build/sim/xcheck.f && cat tests/cases/xcheck_no_reset.f >> build/sim/xcheck.f"
command = "make xcheck"
says    = "XCHECK FAIL"

[[fault]]
name    = "sram_activity_one_sram"
patch   = "tests/faults/sram_activity_one_sram.patch"
command = "make power-srams THREADS=4 CHECK_THREADS=4"
says    = "u_coef0.u_macro/clk has no activity"
needs   = ["build/flow/results/asap7/xei/base/1_2_yosys.v"]

# An excerpt of release 1.1's SS timing model stands in for the one just
# built. It holds one of the eight arcs from a write valid to a write ready,
# cut from git show 98b8f1d:handoff/xei_ss.lib, so that a clone without that
# commit can plant it too.
[[fault]]
name    = "liberty_release_1_1"
build   = "cp tests/cases/liberty_release_1_1_arc.lib build/flow/views/xei_ss.lib"
command = "make check-liberty-arcs"
says    = "1 arc between two ports without a clock edge"
needs   = ["build/flow/views/xei_ss.lib", "build/flow/views/xei_tt.lib", "build/flow/views/xei_ff.lib"]

# The tree stage leaves the first flop of chain 0 off the chain.
[[fault]]
name    = "scan_order_drops_flop"
patch   = "tests/faults/scan_order_drops_flop.patch"
command = "make check-chains-cts THREADS=4"
says    = "scan flops in no chain"
needs   = [
    "build/flow/synth/synth.v",
    "build/flow/results/asap7/xei/base/1_synth.odb",
    "build/flow/results/asap7/xei/base/2_floorplan.odb",
    "build/flow/results/asap7/xei/base/3_3_place_gp.odb",
    "build/flow/results/asap7/xei/base/3_place.odb",
    "build/flow/results/asap7/xei/base/4_cts.odb",
]

# Parasitics of one net stand in for the routed layout's, so that the hold
# report reads a layout it cannot time.
[[fault]]
name    = "hold_report_one_net"
build   = "cp tests/cases/hold_report_one_net.spef build/flow/results/asap7/xei/base/6_final.spef"
command = "make hold-report HOLD_SPEF=build/flow/results/asap7/xei/base/6_final.spef HOLD_SESSIONS=func:FF CHECK_THREADS=4"
says    = "loaded nets without parasitics"
needs   = [
    "build/flow/results/asap7/xei/base/2_1_floorplan.odb",
    "build/flow/results/asap7/xei/base/3_3_place_gp.odb",
    "build/flow/results/asap7/xei/base/4_cts.odb",
    "build/flow/results/asap7/xei/base/5_1_grt.odb",
    "build/flow/results/asap7/xei/base/5_4_eco_shift.odb",
    "build/flow/results/asap7/xei/base/5_route.odb",
    "build/flow/results/asap7/xei/base/6_final.odb",
    "build/flow/results/asap7/xei/base/6_final.spef",
]

# ----------------------------------------------------------------------------
# Hand-off views, written by make views and copied by make handoff
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/xei.lef"
built     = "build/flow/views/xei.lef"

[[rebuilt]]
committed = "handoff/xei_ss.lib"
built     = "build/flow/views/xei_ss.lib"

[[rebuilt]]
committed = "handoff/xei_tt.lib"
built     = "build/flow/views/xei_tt.lib"

[[rebuilt]]
committed = "handoff/xei_ff.lib"
built     = "build/flow/views/xei_ff.lib"

[[rebuilt]]
committed = "handoff/xei_func.sdc"
built     = "build/flow/views/xei_func.sdc"

[[rebuilt]]
committed = "handoff/xei_shift.sdc"
built     = "build/flow/views/xei_shift.sdc"
