# ============================================================================
# eco2_faults.toml : planted faults of the exact saturation flag
# ============================================================================
# Each fault damages one line of the normalizer in the patched copy that
# make ECO=eco2 eco-sources writes, and the grep shows that the line was
# changed. The comment above each names the case of the saturation run that
# it is aimed at.

# ----------------------------------------------------------------------------
# Low limit, shift 2 and shift 14
# ----------------------------------------------------------------------------
# -131,073 at shift 2 (low_limit_v0_s2), -32,769 rounded up to -32,768,
# counted as in release 1.5
[[fault]]
name  = "flag_of_release_1_5"
build = '''make ECO=eco2 eco-sources && sed -i 's/(below\[j\] ^ (rounded/(below[j] | (rounded/' build/eco2/rtl/xei_normalizer.sv && grep -q '(below\[j\] | (rounded' build/eco2/rtl/xei_normalizer.sv'''
fails = "bench"

# -536,875,008 at shift 14 (low_limit_large_v0_s14). The far-below test
# starts one bit low, so it marks -32,769 itself.
[[fault]]
name  = "far_below_one_bit_low"
build = '''make ECO=eco2 eco-sources && sed -i 's/~sum\[30:16\] & range_mask\[14:0\]/~sum[30:16] \& range_mask[15:1]/' build/eco2/rtl/xei_normalizer.sv && grep -q 'range_mask\[15:1\]' build/eco2/rtl/xei_normalizer.sv'''
fails = "bench"

# -536,875,008 at shift 14 (low_limit_large_v0_s14). The remainder below
# the half is taken from bits 11:0 only, so at shift 14 the quarter above
# the half is lost.
[[fault]]
name  = "rest_of_twelve_bits"
build = '''make ECO=eco2 eco-sources && sed -i 's/|(sum & (half_mask - 32.d1))/|(sum[11:0] \& (half_mask[11:0] - 1))/' build/eco2/rtl/xei_normalizer.sv && grep -q 'sum\[11:0\] & (half_mask\[11:0\] - 1)' build/eco2/rtl/xei_normalizer.sv'''
fails = "bench"

# -131,074 at shift 2 (low_limit_v1_s2). A negative half rounds toward zero.
[[fault]]
name  = "negative_half_rounded_up"
build = '''make ECO=eco2 eco-sources && sed -i 's/increment\[j\] <= half_bit & (!sum\[31\] | rest_nonzero);/increment[j] <= half_bit;/' build/eco2/rtl/xei_normalizer.sv && grep -q 'increment\[j\] <= half_bit;' build/eco2/rtl/xei_normalizer.sv'''
fails = "bench"

# -536,879,104 at shift 14 (low_limit_large_v1_s14). The sign of the half
# is taken from the 16-bit quotient, whose bit 15 is clear at -32,769.
[[fault]]
name  = "half_sign_from_quotient"
build = '''make ECO=eco2 eco-sources && sed -i 's/half_bit & (!sum\[31\] | rest_nonzero)/half_bit \& (!shifted[15] | rest_nonzero)/' build/eco2/rtl/xei_normalizer.sv && grep -q '(!shifted\[15\] | rest_nonzero)' build/eco2/rtl/xei_normalizer.sv'''
fails = "bench"

# -131,075 at shift 2 (low_limit_v2_s2). The carry test compares the
# quotient with 0x7FFF and leaves out the increment.
[[fault]]
name  = "carry_without_increment"
build = '''make ECO=eco2 eco-sources && sed -i 's/(rounded\[15\] & !quotient\[j\]\[15\])/(quotient[j] == 32767)/' build/eco2/rtl/xei_normalizer.sv && grep -q '(below\[j\] ^ (quotient\[j\] == 32767))' build/eco2/rtl/xei_normalizer.sv'''
fails = "bench"

# -536,883,200 at shift 14 (low_limit_large_v2_s14). Every quotient of
# -32,769 is taken as rounded back into the range.
[[fault]]
name  = "low_quotient_always_back"
build = '''make ECO=eco2 eco-sources && sed -i 's/(below\[j\] ^ (rounded\[15\] & !quotient\[j\]\[15\]))/(below[j] \& (quotient[j] != 32767))/' build/eco2/rtl/xei_normalizer.sv && grep -q '(below\[j\] & (quotient\[j\] != 32767))' build/eco2/rtl/xei_normalizer.sv'''
fails = "bench"

# -131,072 at shift 2 (low_limit_v3_s2). A quotient of exactly -32,768
# counts.
[[fault]]
name  = "exact_low_limit_counted"
build = '''make ECO=eco2 eco-sources && sed -i 's/(rounded\[15\] & !quotient\[j\]\[15\]));/(rounded[15] \& !quotient[j][15])) | (!increment[j] \& (quotient[j] == 32768));/' build/eco2/rtl/xei_normalizer.sv && grep -q '(!increment\[j\] & (quotient\[j\] == 32768))' build/eco2/rtl/xei_normalizer.sv'''
fails = "bench"

# -536,870,912 at shift 14 (low_limit_large_v3_s14). A rounded value of
# -32,768 counts, as a compare with <= would count it.
[[fault]]
name  = "rounded_low_limit_counted"
build = '''make ECO=eco2 eco-sources && sed -i 's/(rounded\[15\] & !quotient\[j\]\[15\]));/(rounded[15] \& !quotient[j][15])) | (rounded == 32768);/' build/eco2/rtl/xei_normalizer.sv && grep -q '| (rounded == 32768);' build/eco2/rtl/xei_normalizer.sv'''
fails = "bench"

# ----------------------------------------------------------------------------
# Far below the range
# ----------------------------------------------------------------------------
# -393,217 at shift 2 (low_alias_v0_s2), whose quotient has the low 16 bits
# of -32,769. The quotient is registered as in release 1.5.
[[fault]]
name  = "far_below_not_in_quotient"
build = '''make ECO=eco2 eco-sources && sed -i 's/quotient\[j\]  <= {shifted\[15\] | far_below, shifted\[14:0\]};/quotient[j]  <= shifted;/' build/eco2/rtl/xei_normalizer.sv && grep -q 'quotient\[j\]  <= shifted;' build/eco2/rtl/xei_normalizer.sv'''
fails = "bench"

# -393,217 at shift 2 (low_alias_v0_s2). The far-below test starts one bit
# high, at -131,072.
[[fault]]
name  = "far_below_one_bit_high"
build = '''make ECO=eco2 eco-sources && sed -i 's/~sum\[30:16\] & range_mask\[14:0\]/~sum[30:17] \& range_mask[13:0]/' build/eco2/rtl/xei_normalizer.sv && grep -q '~sum\[30:17\] & range_mask\[13:0\]' build/eco2/rtl/xei_normalizer.sv'''
fails = "bench"

# -98,304.25 at shift 9 (low_alias_bit25_v0_s9) and -32,768.25 at shift 10
# (low_limit_bit25_v0_s10). Bit 9 of the range mask is inverted in the
# far-below test, which then reads sum bit 25 at shifts of 10 and more and
# drops it at shifts of 9 and less.
[[fault]]
name  = "far_below_mask_bit_9_inverted"
build = '''make ECO=eco2 eco-sources && sed -i 's/~sum\[30:16\] & range_mask\[14:0\]/~sum[30:16] \& {range_mask[14:10], ~range_mask[9], range_mask[8:0]}/' build/eco2/rtl/xei_normalizer.sv && grep -q '~sum\[30:16\] & {range_mask\[14:10\], ~range_mask\[9\], range_mask\[8:0\]}' build/eco2/rtl/xei_normalizer.sv'''
fails = "bench"

# ----------------------------------------------------------------------------
# Above the range
# ----------------------------------------------------------------------------
# clip_round on every victim at shift 1, 32,767.5 rounded up
[[fault]]
name  = "rounding_past_limit_lost"
build = '''make ECO=eco2 eco-sources && sed -i 's/(below\[j\] ^ (rounded/(below[j] \& !(rounded/' build/eco2/rtl/xei_normalizer.sv && grep -q '(below\[j\] & !(rounded' build/eco2/rtl/xei_normalizer.sv'''
fails = "bench"

# clip_above on every victim at shift 0, and sat_pos at shifts 0 and 14
[[fault]]
name  = "above_missed"
build = '''make ECO=eco2 eco-sources && sed -i 's/assign clip\[j\] = above\[j\] | (below/assign clip[j] = (below/' build/eco2/rtl/xei_normalizer.sv && grep -q 'assign clip\[j\] = (below' build/eco2/rtl/xei_normalizer.sv'''
fails = "bench"
