# ==============================================================================
# cts_repair.tcl : SRAM clocks, port budgets and repair after the tree
# ==============================================================================

set block [ord::get_db_block]

# ==============================================================================
# SRAM clocks
# ==============================================================================

# Each SRAM clock pin goes back on its gate in the wrapper. The gate's clock
# is taken one level up the tree, so that the SRAM is not clocked a leaf
# buffer and a gate after the registers, which would cost hold buffers on
# every SRAM input. The wire to the pin is routed at double width and
# spacing, which halves its resistance.
create_ndr -name sram_clock -width *2 -spacing *2
foreach entry $::sram_clock_pins {
    lassign $entry macro pin net
    set clock_net [$block findNet $net]
    [[$block findInst $macro] findITerm $pin] connect $clock_net
    assign_ndr -ndr sram_clock -net $net

    set gate [[$clock_net getFirstOutput] getInst]
    set gate_clock [$gate findITerm CLK]
    set leaf [[$gate_clock getNet] getFirstOutput]
    if {$leaf ne "NULL" && [string match BUF* [[[$leaf getInst] getMaster] getName]]} {
        set upper_net [[[$leaf getInst] findITerm A] getNet]
        $gate_clock disconnect
        $gate_clock connect $upper_net
    }
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins hung on their gates"

# ==============================================================================
# Repair
# ==============================================================================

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
