# ==============================================================================
# cts_build.tcl : clock tree settings found by query
# ==============================================================================

set block      [ord::get_db_block]

# ==============================================================================
# SRAM clock pins
# ==============================================================================

# The tree builder would put the SRAM clock pins on a macro tree of their own,
# clocked well before the registers. They are taken off here and hung on their
# gates again after the tree is built.
set ::sram_clock_pins {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || ![$pin isInputSignal]} {
            continue
        }
        if {[sta::is_clock [get_pins "[$macro getName]/[[$pin getMTerm] getName]"]]} {
            lappend ::sram_clock_pins [list [$macro getName] [[$pin getMTerm] getName] [$net getName]]
            $pin disconnect
        }
    }
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Each SRAM's clock gate is moved to the core side of its group, level with
# the SRAM's clock pin, so that the wire to the pin is as short as the channel
# allows. Placed by its enable alone, the gate of an outer SRAM lay 57 um from
# the pin, and the pin's slew was 61 ps at the typical corner. The pin takes
# 25 fF at the end of up to 35 um of wire, so the gate is made ICGx5.
set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set core_centre [[$block getCoreArea] xCenter]
set west_edge   [[$block getCoreArea] xMin]
set east_edge   [[$block getCoreArea] xMax]
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} {
        set box [$macro getBBox]
        if {[$box xCenter] < $core_centre} {
            set west_edge [expr {max($west_edge, [$box xMax])}]
        } else {
            set east_edge [expr {min($east_edge, [$box xMin])}]
        }
    }
}
# Rows end 2 um from every SRAM.
set halo [ord::microns_to_dbu 2.5]
foreach entry $::sram_clock_pins {
    lassign $entry macro pin net
    set pin_box [[[$block findInst $macro] findITerm $pin] getBBox]
    set gate [[[$block findNet $net] getFirstOutput] getInst]
    $gate swapMaster $strong_gate
    if {[$pin_box xCenter] < $core_centre} {
        set x [expr {$west_edge + $halo}]
    } else {
        set x [expr {$east_edge - $halo - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation $x [$pin_box yCenter]
}

# ==============================================================================
# Tree
# ==============================================================================

# The builder starts at the clock sources and builds through every clock gate,
# so each gated net gets its own tree balanced against the free branches. A
# list of nets (-clk_nets) leaves the gated branches unbalanced: on this block
# it gave 137 ps between registers of clk, against 65 ps without it.
# Skew is bounded here, since the builder otherwise spends it on timing.
set ::env(CTS_ARGS) [list \
    -root_buf     BUFx16f_ASAP7_75t_L \
    -buf_list     {BUFx12f_ASAP7_75t_L} \
    -max_skew     50]
