# ============================================================================
# eco1_faults.toml : planted faults of the saturation flag
# ============================================================================
# Each fault damages one line of the new logic in the patched copy that
# make eco-sources writes, and the grep shows that the line was changed.

# ----------------------------------------------------------------------------
# Flag register
# ----------------------------------------------------------------------------
[[fault]]
name  = "saturated_never_set"
build = '''make eco-sources && sed -i 's/saturated <= 1.b1;/saturated <= saturated;/' build/eco1/rtl/xei_pass_sequencer.sv && grep -q 'saturated <= saturated;' build/eco1/rtl/xei_pass_sequencer.sv'''
fails = "bench"

# The flag follows the clip of the last word instead of holding.
[[fault]]
name  = "saturated_not_sticky"
build = '''make eco-sources && sed -i -e 's/end else if (clipped) begin/end else begin/' -e 's/saturated <= 1.b1;/saturated <= clipped;/' build/eco1/rtl/xei_pass_sequencer.sv && grep -q 'saturated <= clipped;' build/eco1/rtl/xei_pass_sequencer.sv'''
fails = "bench"

[[fault]]
name  = "saturated_kept_at_start"
build = '''make eco-sources && sed -i 's/end else if (take_start || take_replay) begin/end else if (take_replay \&\& rst_n) begin/' build/eco1/rtl/xei_pass_sequencer.sv && grep -q 'take_replay && rst_n' build/eco1/rtl/xei_pass_sequencer.sv'''
fails = "bench"

[[fault]]
name  = "saturated_kept_at_replay"
build = '''make eco-sources && sed -i 's/end else if (take_start || take_replay) begin/end else if (take_start || !rst_n) begin/' build/eco1/rtl/xei_pass_sequencer.sv && grep -q 'take_start || !rst_n' build/eco1/rtl/xei_pass_sequencer.sv'''
fails = "bench"

# The reset value goes, so the flag keeps its value through a core reset.
[[fault]]
name  = "saturated_kept_at_core_reset"
build = '''make eco-sources && sed -i '/Saturation since the last START/,/end else if/s/saturated <= 1.b0;/saturated <= saturated;/' build/eco1/rtl/xei_pass_sequencer.sv && grep -q 'saturated <= saturated;' build/eco1/rtl/xei_pass_sequencer.sv'''
fails = "bench"

[[fault]]
name  = "saturated_cleared_by_abort"
build = '''make eco-sources && sed -i 's/end else if (take_start || take_replay) begin/end else if (take_start || take_replay || stop) begin/' build/eco1/rtl/xei_pass_sequencer.sv && grep -q 'take_replay || stop' build/eco1/rtl/xei_pass_sequencer.sv'''
fails = "bench"

[[fault]]
name  = "status_bit_5_undriven"
build = '''make eco-sources && sed -i '/status\[5\] *= saturated;/d' build/eco1/rtl/xei_axi_regs.sv && ! grep -q 'status\[5\]' build/eco1/rtl/xei_axi_regs.sv'''
fails = "bench"

# ----------------------------------------------------------------------------
# Clip conditions of the normalizer
# ----------------------------------------------------------------------------
[[fault]]
name  = "clip_above_missed"
build = '''make eco-sources && sed -i 's/assign clip\[j\] = above\[j\] | below\[j\]/assign clip[j] = below[j]/' build/eco1/rtl/xei_normalizer.sv && grep -q 'assign clip\[j\] = below\[j\] |' build/eco1/rtl/xei_normalizer.sv'''
fails = "bench"

[[fault]]
name  = "clip_below_missed"
build = '''make eco-sources && sed -i 's/assign clip\[j\] = above\[j\] | below\[j\]/assign clip[j] = above[j]/' build/eco1/rtl/xei_normalizer.sv && grep -q 'assign clip\[j\] = above\[j\] | (increment' build/eco1/rtl/xei_normalizer.sv'''
fails = "bench"

[[fault]]
name  = "clip_rounding_missed"
build = '''make eco-sources && sed -i 's/ | (increment\[j\] & (quotient\[j\] == 16.h7FFF));/;/' build/eco1/rtl/xei_normalizer.sv && grep -q 'assign clip\[j\] = above\[j\] | below\[j\];' build/eco1/rtl/xei_normalizer.sv'''
fails = "bench"

# A result at either limit counts, clipped or not, as a compare of the
# magnitude with >= would count it.
[[fault]]
name  = "clip_at_exact_limits"
build = '''make eco-sources && sed -i 's/(increment\[j\] & (quotient\[j\] == 16.h7FFF))/(quotient[j] == 32767) | (quotient[j] == 32768)/' build/eco1/rtl/xei_normalizer.sv && grep -q 'quotient\[j\] == 32768' build/eco1/rtl/xei_normalizer.sv'''
fails = "bench"

[[fault]]
name  = "clip_at_exact_high_limit"
build = '''make eco-sources && sed -i 's/(increment\[j\] & (quotient\[j\] == 16.h7FFF))/(quotient[j] == 32767)/' build/eco1/rtl/xei_normalizer.sv && grep -q '| (quotient\[j\] == 32767);' build/eco1/rtl/xei_normalizer.sv'''
fails = "bench"

[[fault]]
name  = "clip_at_exact_low_limit"
build = '''make eco-sources && sed -i 's/(increment\[j\] & (quotient\[j\] == 16.h7FFF))/(increment[j] \& (quotient[j] == 32767)) | (!increment[j] \& (quotient[j] == 32768))/' build/eco1/rtl/xei_normalizer.sv && grep -q 'quotient\[j\] == 32768' build/eco1/rtl/xei_normalizer.sv'''
fails = "bench"

# The stage registers hold the last word's range bits between words.
[[fault]]
name  = "clip_without_valid"
build = '''make eco-sources && sed -i 's/assign clipped = shift_valid & |clip;/assign clipped = |clip;/' build/eco1/rtl/xei_normalizer.sv && grep -q 'assign clipped = |clip;' build/eco1/rtl/xei_normalizer.sv'''
fails = "bench"
