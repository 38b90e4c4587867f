# ============================================================================
# eco5_faults.toml : planted faults of the RTL of every level
# ============================================================================
# Each fault damages one line of the patched copy that make writes into
# build/eco5, and the grep shows that the line was changed. The comment
# above each names the runs and groups that it is aimed at.

# ----------------------------------------------------------------------------
# Saturation flag and REPLAY
# ----------------------------------------------------------------------------
# An accepted REPLAY clears the flag, as in release 1.7. Aimed at the
# replays of the saturation run (REPLAY after an identification with a
# clip), of all_victims and of command_edges (STATUS read with a REPLAY,
# flag set).
[[fault]]
name    = "replay_clears_flag"
build   = '''make build/eco5/rtl.patched && sed -i 's/end else if (take_start) begin/end else if (take_start || take_replay) begin/' build/eco5/rtl/xei_pass_sequencer.sv && grep -q 'take_start || take_replay' build/eco5/rtl/xei_pass_sequencer.sv'''
fails   = "bench"

# A STATUS read on the edge of an accepted REPLAY returns the flag as 0.
# Aimed at order 0 of the saturation run (REPLAY after an identification
# with a clip) and of command_edges (STATUS read with a REPLAY, flag set).
[[fault]]
name    = "replay_edge_reads_zero"
build   = '''make build/eco5/rtl.patched && sed -i "s/status\[5\]     = pending_replay & saturated;/status[5]     = 1'b0;/" build/eco5/rtl/xei_axi_regs.sv && grep -q "status\[5\]     = 1'b0;" build/eco5/rtl/xei_axi_regs.sv'''
fails   = "bench"

# ----------------------------------------------------------------------------
# ID
# ----------------------------------------------------------------------------
# Revision 1 in ID bits 7:0, as up to release 1.7. Aimed at the ID reads of
# axi_access (registers after reset), core_reset (core reset with a seed
# beat on offer) and axi_reset (AXI reset during an identification).
[[fault]]
name    = "revision_of_release_1_7"
build   = '''make build/eco5/rtl.patched && sed -i "s/32'h5845_4902/32'h5845_4901/" build/eco5/rtl/xei_axi_regs.sv && grep -q "32'h5845_4901" build/eco5/rtl/xei_axi_regs.sv'''
fails   = "bench"

# ----------------------------------------------------------------------------
# Core reset and the AXI side
# ----------------------------------------------------------------------------
# The divider sets its phase after every core reset, as up to release 2.0.
# Aimed at the core resets of one to eight cycles of reset_lengths in the
# testbench of core resets, which sign-off runs with the extra testbenches.
[[fault]]
name    = "phase_set_by_core_reset"
build   = '''make build/eco5/rtl.patched && sed -i 's/both_released <= core_rst_n | axi_rst_n;/both_released <= core_rst_n;/' build/eco5/rtl/xei_clock_divider.sv && grep -q 'both_released <= core_rst_n;' build/eco5/rtl/xei_clock_divider.sv'''
command = "make sim-reset"
says    = "BENCH FAIL"

# The readies take the core reset from its synchronizer on clk, which
# lowers them as rst_n falls, as up to release 2.0. Aimed at the falls of
# rst_n inside an axi_clk cycle of reset_points in the same testbench.
[[fault]]
name    = "readies_fall_with_rst_n"
build   = '''make build/eco5/rtl.patched && sed -i 's/\.core_rst_n          (core_rst_n_axi),/.core_rst_n          (core_rst_n_clk),/' build/eco5/rtl/xei.sv && grep -q '\.core_rst_n          (core_rst_n_clk),' build/eco5/rtl/xei.sv'''
command = "make sim-reset"
says    = "BENCH FAIL"

# The readies wait only for the resets, so that after both resets a
# transfer is taken on the last undivided axi_clk edge, as in release 2.1.
# Aimed at the releases of reset_release in the same testbench.
[[fault]]
name    = "readies_on_undivided_edge"
build   = '''make build/eco5/rtl.patched && sed -i "s/axi_divided <= started;/axi_divided <= 1'b1;/" build/eco5/rtl/xei_clock_divider.sv && grep -q "axi_divided <= 1'b1;" build/eco5/rtl/xei_clock_divider.sv'''
command = "make sim-reset"
says    = "BENCH FAIL"

# The AXI side leaves its reset without waiting for the synchronizer of
# axi_rst_n on clk, as in the first form of change 5. Aimed at the split
# releases of the testbench of split resets.
[[fault]]
name    = "axi_released_before_clk_copy"
build   = '''make build/eco5/rtl.patched && sed -i "s/\.hold_n     (axi_rst_n_clk),/.hold_n     (1'b1),/" build/eco5/rtl/xei.sv && grep -q "\.hold_n     (1'b1)," build/eco5/rtl/xei.sv'''
command = "make sim-reset-split"
says    = "BENCH FAIL"
