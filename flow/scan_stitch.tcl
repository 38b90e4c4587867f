# ==============================================================================
# scan_stitch.tcl : eight scan chains stitched by placement
# ==============================================================================

source [file join [file dirname [info script]] scan_procs.tcl]

set block      [ord::get_db_block]
set chains     8
set phase_gate [$block findInst u_clock_divider.u_phase_gate.u_cell]
set ::axi_root [[$phase_gate findITerm GCLK] getNet]

# Follows a register's clock up through clock gates to its root net, which
# is the port's net or the AXI clock.
proc clock_root {pin} {
    set net [$pin getNet]
    while {$net ne "NULL" && $net ne $::axi_root} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return $net
}

proc by_x {a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }
proc by_y {a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }

# Splits a list into count runs of nearly equal length.
proc split_even {items count} {
    set runs {}
    set total [llength $items]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last  [expr {($part + 1) * $total / $count - 1}]
        lappend runs [lrange $items $first $last]
    }
    return $runs
}

# ==============================================================================
# Chain order
# ==============================================================================

# The tree stage keeps the flops of every chain and orders them again by
# clock arrival (scan_order.tcl), so this order only serves placement.
set core_flops {}
set axi_flops  {}
foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
        continue
    }
    if {[clock_root [$flop findITerm CLK]] eq $::axi_root} {
        lappend axi_flops $flop
    } else {
        lappend core_flops $flop
    }
}

# Each chain takes a vertical stripe of the core: north along its western
# half, through its share of the AXI registers near the north edge, and back
# south along its eastern half, to end beside its scan pins.
set stripes  [split_even [lsort -command by_x $core_flops] $chains]
set axi_runs [split_even [lsort -command by_x $axi_flops] $chains]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [split_even [lindex $stripes $chain] 2] north_leg south_leg
    lappend order [concat [lsort -command by_y $north_leg] \
                          [lindex $axi_runs $chain] \
                          [lsort -decreasing -command by_y $south_leg]]
}

# ==============================================================================
# Stitching
# ==============================================================================

for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set link [$scan_in getNet]
    if {$link eq "NULL"} {
        set link [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $link
    }
    foreach flop [lindex $order $chain] {
        [$flop findITerm SI] connect $link
        set link [output_net $flop]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $link
    remove_dead_net $tied

    puts "scan: chain $chain has [llength [lindex $order $chain]] flops"
}
