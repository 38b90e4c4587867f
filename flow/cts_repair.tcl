# ==============================================================================
# cts_repair.tcl : SRAM clocks, port budgets and repair after the tree
# ==============================================================================

set block [ord::get_db_block]

# ==============================================================================
# SRAM clocks
# ==============================================================================

# Each SRAM clock pin goes back on its gate in the wrapper. The wire to the
# pin is routed at double width and spacing, which halves its resistance.
create_ndr -name sram_clock -width *2 -spacing *2
foreach entry $::sram_clock_pins {
    lassign $entry macro pin net
    [[$block findInst $macro] findITerm $pin] connect [$block findNet $net]
    assign_ndr -ndr sram_clock -net $net
}

# An SRAM needs 50 ps of hold on every input, and its input registers sit a
# gate level below a leaf of the tree. Clocked from a leaf like them, each
# SRAM took about 170 hold buffers. Each group's gates are therefore fed by
# a buffer of their own from the first branch point of the tree, which
# clocks the SRAMs 30 ps ahead of the mean register at FF and 60 ps at SS.
# The skew limit of 80 ps counts the SRAMs too, so no higher net will do.
proc clock_loads {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    return $loads
}

set branch [[$block findBTerm clk] getNet]
while {[llength [set loads [clock_loads $branch]]] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
    }
    set branch [[$buffer findITerm Y] getNet]
}

# A tree buffer left without a load goes, with the buffers above it that
# then drive nothing.
proc remove_idle_clock_net {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return
        }
        set upper [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upper
    }
}

set group_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set core_centre  [[$block getCoreArea] xCenter]
set groups [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry macro pin net
    set gate [[[$block findNet $net] getFirstOutput] getInst]
    dict lappend groups [expr {[[$gate getBBox] xCenter] < $core_centre ? "west" : "east"}] $gate
}
dict for {side gates} $groups {
    set x 0
    set y 0
    foreach gate $gates {
        incr x [[$gate getBBox] xCenter]
        incr y [[$gate getBBox] yCenter]
    }
    set buffer [odb::dbInst_create $block $group_buffer "sram_clock_buffer_$side"]
    set net    [odb::dbNet_create $block "sram_clock_$side"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    foreach gate $gates {
        set old_net [[$gate findITerm CLK] getNet]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $net
        remove_idle_clock_net $old_net
    }
    $buffer setLocation [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
    $buffer setPlacementStatus PLACED
    puts "clock: [llength $gates] SRAM gates on sram_clock_$side from [$branch getName]"
}
global_connect

# ==============================================================================
# Repair
# ==============================================================================

# The port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(XEI_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The chains are ordered again now that the clock arrivals are known.
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

set options [expr {[info exists ::env(CTS_REPAIR_OPTIONS)] ? $::env(CTS_REPAIR_OPTIONS) : ""}]
repair_timing_helper {*}$options
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
