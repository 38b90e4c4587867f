# ==============================================================================
# clock_net_cut.tcl : one clock leaf net cut off its registers, for the clock check
# ==============================================================================
# Sourced after the routed database is read. Every register or clock gate
# clocked from the first leaf net of the tree loses its clock pin's wire, as
# behind a broken via. The registers behind it must be found unclocked.

set leaf [[ord::get_db_block] findNet clknet_leaf_0_clk]
if {$leaf eq "NULL"} {
    error "no net clknet_leaf_0_clk"
}
set cut 0
foreach pin [$leaf getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "CLK"} {
        $pin disconnect
        incr cut
    }
}
puts "cut      $cut clock pins off clknet_leaf_0_clk"
