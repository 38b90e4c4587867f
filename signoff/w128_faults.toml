# ============================================================================
# w128_faults.toml : planted faults of the wide-word derivative's RTL
# ============================================================================
# Each fault damages one line of a unit that the derivative takes from the
# sources of engineering change 5, of its top as change 5 patches it, or of
# its own units in w128/rtl, and the grep shows that the line was changed. The comment above each names the
# runs and groups that it is aimed at.

# ----------------------------------------------------------------------------
# Saturation flag, REPLAY and ID, as in engineering change 3
# ----------------------------------------------------------------------------
# An accepted REPLAY clears the flag, as in release 1.7. Aimed at the
# replays of the saturation run, of all_victims and of command_edges.
[[fault]]
name    = "replay_clears_flag"
build   = '''sed -i 's/end else if (take_start) begin/end else if (take_start || take_replay) begin/' w128/rtl/xei_pass_sequencer.sv && grep -q 'take_start || take_replay' w128/rtl/xei_pass_sequencer.sv'''
fails   = "bench"

# A STATUS read on the edge of an accepted REPLAY returns the flag as 0.
[[fault]]
name    = "replay_edge_reads_zero"
build   = '''make build/eco5/rtl.patched && sed -i "s/status\[5\]     = pending_replay & saturated;/status[5]     = 1'b0;/" build/eco5/rtl/xei_axi_regs.sv && grep -q "status\[5\]     = 1'b0;" build/eco5/rtl/xei_axi_regs.sv'''
fails   = "bench"

# ID reads the revision of release 1.7.
[[fault]]
name    = "revision_of_release_1_7"
build   = '''make build/eco5/rtl.patched && sed -i "s/32'h5845_4902/32'h5845_4901/" build/eco5/rtl/xei_axi_regs.sv && grep -q "32'h5845_4901" build/eco5/rtl/xei_axi_regs.sv'''
fails   = "bench"

# ----------------------------------------------------------------------------
# Word layouts of the 256 x 128 SRAMs
# ----------------------------------------------------------------------------
# A stored pass reads the transmit SRAM at the receive SRAM's word, as one
# address register for both would. The two agree only in the passes of
# base 0. Aimed at every stored pass of bases 80, 160 and 240 in the
# workload and all_victims.
[[fault]]
name    = "transmit_read_at_receive_word"
build   = '''sed -i 's/assign tx_read_address = tx_index\[10:3\];/assign tx_read_address = rx_index[10:3];/' w128/rtl/xei_pass_sequencer.sv && grep -q 'assign tx_read_address = rx_index\[10:3\];' w128/rtl/xei_pass_sequencer.sv'''
fails   = "bench"

# The two halves of a coefficient word are written swapped. Aimed at the
# replays and window reads of all_victims and axi_access.
[[fault]]
name    = "coefficient_halves_swapped"
build   = '''sed -i 's/assign coef_write_data = {coef_read_data\[128\*in_pair\[1\] + 64 +: 64\], in_data};/assign coef_write_data = {in_data, coef_read_data[128*in_pair[1] + 64 +: 64]};/' w128/rtl/xei_seed_streamer.sv && grep -q 'assign coef_write_data = {in_data, ' w128/rtl/xei_seed_streamer.sv'''
fails   = "bench"

# A replay takes the halves of each word in the wrong order. Aimed at the
# replays of all_victims and command_edges.
[[fault]]
name    = "replay_halves_swapped"
build   = '''sed -i 's/+ 64\*second_address\[0\] +: 64\]/+ 64*!second_address[0] +: 64]/' w128/rtl/xei_seed_streamer.sv && grep -q '64\*!second_address\[0\]' w128/rtl/xei_seed_streamer.sv'''
fails   = "bench"

# ----------------------------------------------------------------------------
# Core reset and the AXI side
# ----------------------------------------------------------------------------
# The divider sets its phase after every core reset, as up to release 2.0.
# Aimed at the core resets of one to eight cycles of reset_lengths in the
# testbench of core resets, which sign-off runs with the extra testbenches.
[[fault]]
name    = "w128_phase_set_by_core_reset"
build   = '''make build/eco5/rtl.patched && sed -i 's/both_released <= core_rst_n | axi_rst_n;/both_released <= core_rst_n;/' build/eco5/rtl/xei_clock_divider.sv && grep -q 'both_released <= core_rst_n;' build/eco5/rtl/xei_clock_divider.sv'''
command = "make GRADE=xei_w128 sim-reset"
says    = "BENCH FAIL"

# The readies take the core reset from its synchronizer on clk, which
# lowers them as rst_n falls, as up to release 2.0. Aimed at the falls of
# rst_n inside an axi_clk cycle of reset_points in the same testbench.
[[fault]]
name    = "w128_readies_fall_with_rst_n"
build   = '''make build/eco5/w128.patched && sed -i 's/\.core_rst_n          (core_rst_n_axi),/.core_rst_n          (core_rst_n_clk),/' build/eco5/w128/rtl/xei.sv && grep -q '\.core_rst_n          (core_rst_n_clk),' build/eco5/w128/rtl/xei.sv'''
command = "make GRADE=xei_w128 sim-reset"
says    = "BENCH FAIL"

# The readies wait only for the resets, so that after both resets a
# transfer is taken on the last undivided axi_clk edge, as in release 2.1.
# Aimed at the releases of reset_release in the same testbench.
[[fault]]
name    = "w128_readies_on_undivided_edge"
build   = '''make build/eco5/rtl.patched && sed -i "s/axi_divided <= started;/axi_divided <= 1'b1;/" build/eco5/rtl/xei_clock_divider.sv && grep -q "axi_divided <= 1'b1;" build/eco5/rtl/xei_clock_divider.sv'''
command = "make GRADE=xei_w128 sim-reset"
says    = "BENCH FAIL"

# The derivative's top leaves the readies' wait for axi_clk to divide
# unconnected, so that after both resets a transfer is taken on the last
# undivided axi_clk edge. Aimed at the releases of reset_release.
[[fault]]
name    = "w128_ready_wait_unconnected"
build   = '''make build/eco5/w128.patched && sed -i "s/\.axi_divided         (axi_divided),/.axi_divided         (1'b1),/" build/eco5/w128/rtl/xei.sv && grep -q "\.axi_divided         (1'b1)," build/eco5/w128/rtl/xei.sv'''
command = "make GRADE=xei_w128 sim-reset"
says    = "BENCH FAIL"

# The AXI side leaves its reset without waiting for the synchronizer of
# axi_rst_n on clk, as in the first form of change 5. Aimed at the split
# releases of the testbench of split resets.
[[fault]]
name    = "w128_axi_released_before_clk_copy"
build   = '''make build/eco5/w128.patched && sed -i "s/\.hold_n     (axi_rst_n_clk),/.hold_n     (1'b1),/" build/eco5/w128/rtl/xei.sv && grep -q "\.hold_n     (1'b1)," build/eco5/w128/rtl/xei.sv'''
command = "make GRADE=xei_w128 sim-reset-split"
says    = "BENCH FAIL"
