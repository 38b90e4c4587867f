# ==============================================================================
# flat_timing_tight.sdc : setup uncertainty of 700 ps, for the flat timing check
# ==============================================================================
# Read after the functional constraints. No stall copy path has 700 ps to
# spare at the slow corner, so setup slack turns negative.

set_clock_uncertainty -setup 700 [get_clocks clk]
