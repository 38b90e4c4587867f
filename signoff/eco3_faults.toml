# ============================================================================
# eco3_faults.toml : planted faults of engineering change 3
# ============================================================================
# Each fault damages one line of the patched copy that make ECO=eco3
# eco-sources writes, and the grep shows that the line was changed. The
# comment above each names the runs and groups that it is aimed at.

# ----------------------------------------------------------------------------
# Saturation flag and REPLAY
# ----------------------------------------------------------------------------
# An accepted REPLAY clears the flag, as in release 1.7. Aimed at the
# replays of the saturation run (REPLAY after an identification with a
# clip), of all_victims and of command_edges (STATUS read with a REPLAY,
# flag set).
[[fault]]
name  = "replay_clears_flag"
build = '''make ECO=eco3 eco-sources && sed -i 's/end else if (take_start) begin/end else if (take_start || take_replay) begin/' build/eco3/rtl/xei_pass_sequencer.sv && grep -q 'take_start || take_replay' build/eco3/rtl/xei_pass_sequencer.sv'''
fails = "bench"

# A STATUS read on the edge of an accepted REPLAY returns the flag as 0.
# Aimed at order 0 of the saturation run (REPLAY after an identification
# with a clip) and of command_edges (STATUS read with a REPLAY, flag set).
[[fault]]
name  = "replay_edge_reads_zero"
build = '''make ECO=eco3 eco-sources && sed -i "s/status\[5\]     = pending_replay & saturated;/status[5]     = 1'b0;/" build/eco3/rtl/xei_axi_regs.sv && grep -q "status\[5\]     = 1'b0;" build/eco3/rtl/xei_axi_regs.sv'''
fails = "bench"

# ----------------------------------------------------------------------------
# ID
# ----------------------------------------------------------------------------
# Revision 1 in ID bits 7:0, as up to release 1.7. Aimed at the ID reads of
# axi_access (registers after reset), core_reset (core reset with a seed
# beat on offer) and axi_reset (AXI reset during an identification).
[[fault]]
name  = "revision_of_release_1_7"
build = '''make ECO=eco3 eco-sources && sed -i "s/32'h5845_4902/32'h5845_4901/" build/eco3/rtl/xei_axi_regs.sv && grep -q "32'h5845_4901" build/eco3/rtl/xei_axi_regs.sv'''
fails = "bench"
