# ==============================================================================
# eco_apply.tcl : functional ECO on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db    [ord::get_db]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
    puts "eco: $text"
    puts $::report $text
}

# Cells of the start, with their places, masters and statuses
foreach instance [$block getInsts] {
    set start([$instance getName]) [list [$instance getLocation] [[$instance getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# ==============================================================================
# New nets and cells
# ==============================================================================

set touched [dict create]

proc net_of {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    dict set ::touched $name $net
    return $net
}

set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master pins source
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $pins {
        [$cell findITerm $pin] connect [net_of $net]
    }
    lappend new_cells $cell
    note "cell $name $master ($source)"
}

# Nets of the start that a new net's cone reads, through new cells only
proc start_nets_of {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        set driver [$current getFirstOutput]
        if {$driver eq "NULL" || [lsearch -exact $::new_cells [$driver getInst]] < 0} {
            lappend found $current
            continue
        }
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend queue [$pin getNet]
            }
        }
    }
    return $found
}

# ==============================================================================
# New registers on an existing leaf and chain
# ==============================================================================

# A register's neighbour is a register of its module on the same clock, with
# exactly one scan flop after it on its chain. The new register takes the
# neighbour's leaf clock and scan enable, and enters the chain after it.
proc next_on_chain {flop} {
    set loads {}
    foreach pin [[[$flop findITerm QN] getNet] getITerms] {
        if {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "SI"} {
            lappend loads $pin
        }
    }
    return $loads
}

proc centre {instance} {
    set box [$instance getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centre of the placed cells that drive or load the nets of a list
proc centre_of_nets {nets skip} {
    set x 0
    set y 0
    set count 0
    foreach net $nets {
        foreach pin [$net getITerms] {
            set instance [$pin getInst]
            if {[lsearch -exact $skip $instance] >= 0 || ![$instance isPlaced]} {
                continue
            }
            lassign [centre $instance] cx cy
            incr x $cx
            incr y $cy
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

set new_registers {}
foreach entry $eco_registers {
    lassign $entry name master data output neighbours
    set data_net [net_of $data]
    set output_net [net_of $output]
    set target [centre_of_nets [start_nets_of $data_net] $new_cells]
    if {$target eq {}} {
        error "eco: no placed cell on the cone of $name"
    }

    set best {}
    set best_distance {}
    foreach neighbour $neighbours {
        set flop [$block findInst $neighbour]
        if {$flop eq "NULL" || [llength [next_on_chain $flop]] != 1} {
            continue
        }
        lassign [centre $flop] fx fy
        set distance [expr {abs($fx - [lindex $target 0]) + abs($fy - [lindex $target 1])}]
        if {$best eq {} || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "eco: no neighbour on a chain for $name"
    }

    set scan_master [string map {DFFHQNx1 SDFHx1} $master]
    set flop [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    set next [lindex [next_on_chain $best] 0]
    set chain_net [[$best findITerm QN] getNet]
    [$flop findITerm D] connect $data_net
    [$flop findITerm QN] connect $output_net
    [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    [$flop findITerm SI] connect $chain_net
    $next disconnect
    $next connect $output_net
    dict set touched [$chain_net getName] $chain_net
    lappend new_cells $flop
    lappend new_registers $flop
    note [format "register %s %s after %s on %s, before %s, %.1f um from the centre of its cone" $name $scan_master \
              [$best getName] [[[$best findITerm CLK] getNet] getName] [[$next getInst] getName] [expr {$best_distance / 1000.0}]]
}

# ==============================================================================
# Changed register inputs and dead gates
# ==============================================================================

set dead_nets {}
foreach entry $eco_reconnect {
    lassign $entry name pin net
    set register [$block findInst $name]
    set iterm [$register findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [net_of $net]
    if {[lsearch -exact $dead_nets $old] < 0} {
        lappend dead_nets $old
    }
    dict set touched [$old getName] $old
    note "reconnect $name/$pin from [$old getName] to $net"
}

# A gate whose outputs load nothing is removed, and its input nets are
# looked at in turn. Registers, macros and ports stay.
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
while {[llength $dead_nets] > 0} {
    set net [lindex $dead_nets 0]
    set dead_nets [lrange $dead_nets 1 end]
    if {[has_loads $net]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fakeram|TIE)} $master]} {
        continue
    }
    set outputs_loaded 0
    foreach pin [$gate getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [has_loads [$pin getNet]]} {
            set outputs_loaded 1
        }
    }
    if {$outputs_loaded} {
        continue
    }
    set inputs {}
    foreach pin [$gate getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
            lappend inputs [$pin getNet]
        }
    }
    lappend removed "[$gate getName] $master"
    odb::dbInst_destroy $gate
    # A net that waits already is not queued twice, since it may be
    # destroyed when it is first looked at.
    foreach input $inputs {
        dict set touched [$input getName] $input
        if {[lsearch -exact $dead_nets $input] < 0} {
            lappend dead_nets $input
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
foreach entry $removed {
    note "removed $entry"
}

global_connect

# ==============================================================================
# Placement of the new cells
# ==============================================================================

# Each new cell starts at the centre of the placed cells that share its nets.
# New cells that only meet other new cells are taken in later rounds.
set waiting $new_cells
for {set round 0} {$round < 8 && [llength $waiting] > 0} {incr round} {
    set later {}
    foreach cell $waiting {
        set nets {}
        foreach pin [$cell getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$pin getNet]
            }
        }
        set target [centre_of_nets $nets [list $cell]]
        if {$target eq {}} {
            lappend later $cell
            continue
        }
        $cell setLocation {*}$target
        $cell setPlacementStatus PLACED
    }
    set waiting $later
}
if {[llength $waiting] > 0} {
    error "eco: [llength $waiting] new cells have no placed neighbour"
}

# Only the new cells may move. Every start cell is held where it stands.
set held {}
foreach instance [$block getInsts] {
    if {[lsearch -exact $new_cells $instance] < 0 && [$instance getPlacementStatus] eq "PLACED"} {
        $instance setPlacementStatus FIRM
        lappend held $instance
    }
}
detailed_placement
foreach instance $held {
    $instance setPlacementStatus PLACED
}
check_placement -verbose

foreach cell $new_cells {
    lassign [$cell getLocation] x y
    note [format "placed %s at %.3f %.3f" [$cell getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ==============================================================================
# Routing
# ==============================================================================

foreach cell $new_cells {
    foreach pin [$cell getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set rerouted 0
dict for {name net} $touched {
    if {[$block findNet $name] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
note "nets routed again $rerouted"

global_route -end_incremental

detailed_route \
    -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco1_maze.log \
    -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Start cells that moved or changed master, fill aside
set moved 0
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[info exists start($name)] &&
        $start($name) ne [list [$instance getLocation] [[$instance getMaster] getName]] &&
        ![string match FILLER_* $name]} {
        incr moved
        note "moved or resized $name"
    }
}
note "start cells moved or resized before timing repair $moved"
close $report

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
