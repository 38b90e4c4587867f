# ==============================================================================
# cts_repair.tcl : SRAM clocks, port budgets and repair after the tree
# ==============================================================================

set block [ord::get_db_block]

foreach entry $::sram_clock_pins {
    lassign $entry macro pin net
    [[$block findInst $macro] findITerm $pin] connect [$block findNet $net]
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins hung on their gates"

lassign $::divider_clock_pin register pin
[[$block findInst $register] findITerm $pin] connect [[$block findBTerm clk] getNet]
puts "clock: $register clocked from the root"

# The port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(XEI_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
