# ==============================================================================
# cts_build.tcl : clock tree settings found by query
# ==============================================================================

set block      [ord::get_db_block]
set axi_buffer [$block findInst u_clock_divider.u_clock_buffer]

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

# ==============================================================================
# Divider register
# ==============================================================================

# The divider register is clocked from the root, not from a leaf, so that its
# clk to Q, the scan mux and the buffer come ahead of the AXI tree and not on
# top of a whole clk tree. It is taken off here and put on the root after.
set ::divider_clock_pin {}
foreach cell [get_fanin -to [get_pins u_clock_divider.u_clock_buffer/A] -startpoints_only -only_cells] {
    set register [$block findInst [get_name $cell]]
    if {$register ne "NULL" && [$register findITerm CLK] ne "NULL"} {
        set ::divider_clock_pin [list [$register getName] CLK]
        [$register findITerm CLK] disconnect
    }
}
puts "clock: divider register [lindex $::divider_clock_pin 0] taken off the tree"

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
