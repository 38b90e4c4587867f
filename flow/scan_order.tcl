# ==============================================================================
# scan_order.tcl : chain order by clock arrival after the tree
# ==============================================================================

source [file join [file dirname [info script]] scan_procs.tcl]

set block  [ord::get_db_block]
set chains 8

# Repeaters that the placement's repair may have put on a chain link
proc is_repeater {instance} {
    return [regexp {^(BUF|HB|INV)} [[$instance getMaster] getName]]
}

# The scan flop whose SI the net reaches, through repeaters, or NULL
proc next_flop {net} {
    foreach pin [$net getITerms] {
        set instance [$pin getInst]
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SI" &&
            [string match SDFH* [[$instance getMaster] getName]]} {
            return $instance
        }
    }
    foreach pin [$net getITerms] {
        set instance [$pin getInst]
        if {[$pin isInputSignal] && [is_repeater $instance]} {
            set flop [next_flop [[$instance findITerm Y] getNet]]
            if {$flop ne "NULL"} {
                return $flop
            }
        }
    }
    return NULL
}

proc arrival {flop} {
    return [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
}

# ==============================================================================
# Chains as stitched after placement
# ==============================================================================

set members {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[set flop [next_flop $net]] ne "NULL"} {
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $flops] == 0} {
        error "scan: chain $chain has no flop"
    }
    lappend members $flops
}

# ==============================================================================
# Order
# ==============================================================================

# A hop into a register clocked later than its launch register needs hold
# buffers. Each chain keeps its flops and takes them leaf net by leaf net,
# from the latest clock arrival to the earliest. Leaves within 10 ps of the
# first of their group are taken by position instead, nearest first: about
# 5 ps at FF, which a hop of 30 ps from QN to SI covers with 8 ps of
# uncertainty. The last group is walked back from the scan output, so that
# the chain ends near its pin.
set arrival_group 10.0

proc centre {instance} {
    set box [$instance getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Items are {position payload}; returns the payloads, nearest first from start.
proc nearest_path {items start} {
    set path {}
    set here $start
    while {[llength $items] > 0} {
        set best 0
        set best_distance [distance $here [lindex $items 0 0]]
        for {set index 1} {$index < [llength $items]} {incr index} {
            set next_distance [distance $here [lindex $items $index 0]]
            if {$next_distance < $best_distance} {
                set best $index
                set best_distance $next_distance
            }
        }
        set here [lindex $items $best 0]
        lappend path [lindex $items $best 1]
        set items [lreplace $items $best $best]
    }
    return $path
}

proc port_centre {port} {
    set box [$port getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set leaves [dict create]
    foreach flop [lindex $members $chain] {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set ranked {}
    dict for {leaf flops} $leaves {
        set sum 0.0
        set x 0
        set y 0
        foreach flop $flops {
            set sum [expr {$sum + [arrival $flop]}]
            lassign [centre $flop] flop_x flop_y
            incr x $flop_x
            incr y $flop_y
        }
        set count [llength $flops]
        lappend ranked [list [expr {$sum / $count}] [list [expr {$x / $count}] [expr {$y / $count}]] $flops]
    }
    set groups {}
    set group {}
    foreach leaf [lsort -real -decreasing -index 0 $ranked] {
        if {[llength $group] > 0 && [lindex $group 0 0] - [lindex $leaf 0] > $arrival_group} {
            lappend groups $group
            set group {}
        }
        lappend group $leaf
    }
    lappend groups $group

    set here  [port_centre [$block findBTerm "scan_in\[$chain\]"]]
    set chain_order {}
    set last [expr {[llength $groups] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
        set items [lmap leaf [lindex $groups $index] { list [lindex $leaf 1] [lindex $leaf 2] }]
        if {$index < $last} {
            set walk [nearest_path $items $here]
        } else {
            set walk [lreverse [nearest_path $items [port_centre [$block findBTerm "scan_out\[$chain\]"]]]]
        }
        foreach flops $walk {
            set walk_flops [nearest_path [lmap flop $flops { list [centre $flop] $flop }] $here]
            lappend chain_order {*}$walk_flops
            set here [centre [lindex $walk_flops end]]
        }
    }
    lappend order $chain_order
}

# ==============================================================================
# Stitching
# ==============================================================================

# Every link is taken apart first, and repeaters left without a load go.
# Each chain starts again from the net that fed its first flop, which may
# come through the port's input buffer.
set old_nets {}
set heads {}
foreach flops $members {
    lappend heads [[[lindex $flops 0] findITerm SI] getNet]
    foreach flop $flops {
        set pin [$flop findITerm SI]
        lappend old_nets [[$pin getNet] getName]
        $pin disconnect
    }
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lappend old_nets [[$scan_out getNet] getName]
    $scan_out disconnect
}
set head_names [lmap net $heads { $net getName }]
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $name ni $head_names} {
        remove_dead_net $net
    }
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set link  [lindex $heads $chain]
    set flops [lindex $order $chain]
    set here  [port_centre [$block findBTerm "scan_in\[$chain\]"]]
    set wire  0
    set longest 0
    foreach flop $flops {
        [$flop findITerm SI] connect $link
        set link [output_net $flop]
        set hop [distance $here [centre $flop]]
        set wire [expr {$wire + $hop}]
        set longest [expr {max($longest, $hop)}]
        set here [centre $flop]
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $link

    puts [format "scan: chain %d has %d flops, clocked from %.1f to %.1f ps, %.0f um of hops, longest %.1f um" \
              $chain [llength $flops] [arrival [lindex $flops 0]] [arrival [lindex $flops end]] \
              [ord::dbu_to_microns $wire] [ord::dbu_to_microns $longest]]
}
