# ==============================================================================
# spare_eco_route.tcl : changed nets of a spare ECO routed below M6
# ==============================================================================

# ==============================================================================
# Changed nets
# ==============================================================================

set changed [dict create]
set gained  [dict create]
set list [open $::env(ECO_NETS)]
while {[gets $list line] >= 0} {
    lassign [split $line \t] name kinds pins
    dict set changed $name [split $kinds ,]
    dict set gained $name $pins
}
close $list
puts "spare eco route: changed nets [dict size $changed]"

# ==============================================================================
# Procedures
# ==============================================================================

proc elapsed {start} {
    format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]
}

# A wire as a list of operations: path, junction, point, via and rect. The
# decoder's opcodes are 0 path, 1 junction, 4 point, 5 point with extension,
# 7 technology via, 8 rectangle and 12 end.
proc decode {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 {
                lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            1 {
                lappend ops [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                                 [$decoder getWireType]]
            }
            4 {
                lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
            }
            5 {
                lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            }
            7 {
                lappend ops [list via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
            }
            8 {
                lappend ops [list rect {*}[$decoder getRect]]
            }
            12 {
                break
            }
            default {
                error "spare eco route: wire opcode $op of [[$wire getNet] getName] is not handled"
            }
        }
    }
    return $ops
}

# Junction ids of the decoded wire map to those of the wire written here.
proc encode {net ops} {
    set tech [ord::get_db_tech]
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append $wire
    }
    set ids [dict create]
    foreach op $ops {
        switch -- [lindex $op 0] {
            path {
                lassign $op - layer type
                $encoder newPath [$tech findLayer $layer] $type
            }
            junction {
                lassign $op - id layer type
                $encoder newPath [dict get $ids $id] $type
            }
            point {
                lassign $op - id x y extension
                if {$extension eq {}} {
                    dict set ids $id [$encoder addPoint $x $y]
                } else {
                    dict set ids $id [$encoder addPoint $x $y $extension]
                }
            }
            via {
                lassign $op - id via
                dict set ids $id [$encoder addTechVia [$tech findVia $via]]
            }
            rect {
                $encoder addRect {*}[lrange $op 1 end]
            }
        }
    }
    $encoder end
}

# Paths of a wire, each as {has_via ops boxes segments}: whether it has a
# via, its operations, its metal as boxes {layer x0 y0 x1 y1} and its centre
# lines as segments {layer x0 y0 x1 y1}.
proc paths {ops} {
    set tech [ord::get_db_tech]
    set found {}
    set current {}
    foreach op $ops {
        switch -- [lindex $op 0] {
            path - junction {
                if {$current ne {}} {
                    lappend found $current
                }
                set layer [$tech findLayer [lindex $op end-1]]
                set current [list 0 [list $op] {} {}]
                set last {}
            }
            point {
                lassign $op - id x y extension
                set half [expr {[$layer getWidth] / 2}]
                set reach [expr {$extension eq {} ? $half : $extension}]
                if {$last ne {}} {
                    lassign $last x0 y0 reach0
                    if {$y0 == $y} {
                        set box [list [expr {min($x0 - $reach0, $x - $reach)}] [expr {$y - $half}] \
                                      [expr {max($x0 + $reach0, $x + $reach)}] [expr {$y + $half}]]
                    } else {
                        set box [list [expr {$x - $half}] [expr {min($y0 - $reach0, $y - $reach)}] \
                                      [expr {$x + $half}] [expr {max($y0 + $reach0, $y + $reach)}]]
                    }
                    lset current 2 end+1 [list [$layer getName] {*}$box]
                    lset current 3 end+1 [list [$layer getName] $x0 $y0 $x $y]
                }
                set last [list $x $y $reach]
                set at [list $x $y]
                lset current 1 end+1 $op
            }
            via {
                set via [$tech findVia [lindex $op 2]]
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
                lset current 0 1
                lset current 1 end+1 $op
                set last {}
            }
            rect {
                lassign $at x y
                lassign [lrange $op 1 end] dx0 dy0 dx1 dy1
                lset current 2 end+1 [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] \
                                          [expr {$x + $dx1}] [expr {$y + $dy1}]]
                lset current 1 end+1 $op
            }
        }
    }
    if {$current ne {}} {
        lappend found $current
    }
    return $found
}

proc inside {box boxes} {
    lassign $box layer x0 y0 x1 y1
    foreach outer $boxes {
        lassign $outer outer_layer ox0 oy0 ox1 oy1
        if {$outer_layer eq $layer && $x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
            return 1
        }
    }
    return 0
}

# Pieces of a wire as lists of nodes {layer x y} and segments {layer x0 y0
# x1 y1}, with their operations and highest routing level. A junction path
# starts at the node of the point or via that its id names.
proc pieces {ops} {
    set tech [ord::get_db_tech]
    set found {}
    set where [dict create]
    set current {}
    foreach op $ops {
        switch -- [lindex $op 0] {
            path - junction {
                if {$current ne {}} {
                    lappend found $current
                }
                set layer [$tech findLayer [lindex $op end-1]]
                set current [dict create ops [list $op] nodes {} segments {} level [$layer getRoutingLevel]]
                set last {}
                if {[lindex $op 0] eq "junction"} {
                    lassign [dict get $where [lindex $op 1]] x y
                    dict lappend current nodes [list [$layer getName] $x $y]
                    set last [list $x $y]
                }
            }
            point {
                lassign $op - id x y
                dict lappend current ops $op
                dict lappend current nodes [list [$layer getName] $x $y]
                if {$last ne {}} {
                    dict lappend current segments [list [$layer getName] {*}$last $x $y]
                }
                set last [list $x $y]
                dict set where $id $last
            }
            via {
                lassign $op - id name
                set via [$tech findVia $name]
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
                dict lappend current ops $op
                dict lappend current nodes [list [$layer getName] {*}$last]
                dict set current level [expr {max([dict get $current level], [[$via getTopLayer] getRoutingLevel])}]
                dict set where $id $last
            }
            rect {
                dict lappend current ops $op
            }
        }
    }
    if {$current ne {}} {
        lappend found $current
    }
    return $found
}

proc on_piece {node piece} {
    lassign $node layer x y
    if {[lsearch -exact [dict get $piece nodes] $node] >= 0} {
        return 1
    }
    foreach segment [dict get $piece segments] {
        lassign $segment segment_layer x0 y0 x1 y1
        if {$segment_layer eq $layer && $x >= min($x0, $x1) && $x <= max($x0, $x1)
            && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
            return 1
        }
    }
    return 0
}

proc joined {first second} {
    foreach node [dict get $first nodes] {
        if {[on_piece $node $second]} {
            return 1
        }
    }
    foreach node [dict get $second nodes] {
        if {[on_piece $node $first]} {
            return 1
        }
    }
    return 0
}

# A net that lost a pin keeps its wire on the held layers. Pieces below them
# that end in nothing, no pin and no other piece, are taken out one after
# another, so the branch to the lost pin goes. A piece next to a held one
# stays, as it carries the held via's landing.
proc prune {net ops highest} {
    set boxes {}
    foreach pin [concat [$net getITerms] [$net getBTerms]] {
        set box [$pin getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set kept [pieces $ops]
    set free {}
    foreach piece $kept {
        lappend free [expr {[dict get $piece level] <= $highest}]
    }
    set removed 0
    while {1} {
        set gone -1
        foreach piece $kept index [lsearch -all $kept *] {
            if {![lindex $free $index]} {
                continue
            }
            set on_pin 0
            foreach node [dict get $piece nodes] {
                lassign $node - x y
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        set on_pin 1
                    }
                }
            }
            if {$on_pin} {
                continue
            }
            set neighbours {}
            foreach other $kept other_index [lsearch -all $kept *] {
                if {$other_index != $index && [joined $piece $other]} {
                    lappend neighbours $other_index
                }
            }
            if {[llength $neighbours] == 0
                || ([llength $neighbours] == 1 && [lindex $free [lindex $neighbours 0]])} {
                set gone $index
                break
            }
        }
        if {$gone < 0} {
            break
        }
        set kept [lreplace $kept $gone $gone]
        set free [lreplace $free $gone $gone]
        incr removed
    }

    # A junction whose point went with a removed piece becomes a path of its
    # own from that point.
    set ids {}
    set result {}
    set fresh 0
    foreach piece $kept {
        foreach op [dict get $piece ops] {
            if {[lindex $op 0] eq "junction" && [lindex $op 1] ni $ids} {
                lassign [lindex [dict get $piece nodes] 0] layer x y
                lappend result [list path $layer [lindex $op 3]] [list point pruned[incr fresh] $x $y]
                continue
            }
            if {[lindex $op 0] in {point via}} {
                lappend ids [lindex $op 1]
            }
            lappend result $op
        }
    }
    return [list $result $removed [llength $kept]]
}

# ==============================================================================
# Held session
# ==============================================================================

# Every net but the changed ones becomes special, its wires special wires,
# so that the router keeps to them and moves none. A routed database made
# special in this way has crashed the router on another kit, so the session
# reads the patched DEF.
set start [clock milliseconds]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(ECO_INPUT).def

set bottom_layer $::env(MIN_ROUTING_LAYER)
set top_layer    $::env(ECO_TOP_LAYER)
set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set units   [$block getDbUnitsPerMicron]
set lowest  [[$tech findLayer $bottom_layer] getRoutingLevel]
set highest [[$tech findLayer $top_layer] getRoutingLevel]

proc hold {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set special [odb::dbSWire_create $net FIXED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set count 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

proc highest_level {ops} {
    set tech [ord::get_db_tech]
    set level 0
    foreach op $ops {
        switch -- [lindex $op 0] {
            path - junction {
                set level [expr {max($level, [[$tech findLayer [lindex $op end-1]] getRoutingLevel])}]
            }
            via {
                set level [expr {max($level, [[[$tech findVia [lindex $op 2]] getTopLayer] getRoutingLevel])}]
            }
        }
    }
    return $level
}

# A changed net with wire above the top layer cannot be routed again without
# changing those masks. If it only gained pins, its old wire stays, held as
# shapes of its own. If it only lost pins, its wire is pruned back to the
# held layers and the remaining pins, and held. A net that did both stops
# the stage.
set held_nets   0
set held_shapes 0
set kept    [dict create]
set pruned  [dict create]
set blocked {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $changed $name]} {
        incr held_shapes [hold $net]
        $net setSpecial
        incr held_nets
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set ops [decode $wire]
    if {[highest_level $ops] <= $highest} {
        odb::dbWire_destroy $wire
    } elseif {"gained" in [dict get $changed $name]} {
        if {"lost" in [dict get $changed $name]} {
            lappend blocked $name
            continue
        }
        dict set kept $name $ops
        hold $net
    } elseif {"lost" in [dict get $changed $name]} {
        lassign [prune $net $ops $highest] pruned_ops removed left
        odb::dbWire_destroy $wire
        dict set pruned $name $pruned_ops
        if {$left > 0} {
            encode $net $pruned_ops
            hold $net
        }
        $net setSpecial
        puts "spare eco route: $name keeps its wire above $top_layer, $removed pieces below it pruned, $left kept"
    } else {
        error "spare eco route: $name changed and neither gained nor lost a pin"
    }
}
puts "spare eco route: held nets $held_nets with $held_shapes shapes"
if {[llength $blocked] > 0} {
    error "spare eco route: nets that gained and lost pins run above $top_layer: [join $blocked]"
}

# ==============================================================================
# Nets kept above the top layer
# ==============================================================================

# The router does not count held shapes as joined to the pins that they
# reach, and would route such a net anew. Its old pins therefore leave it
# for this session, and a port on the old wire's centre line, at the point
# nearest to the new pins, stands in for them. The router then routes only
# the branches from the new pins to that port.
set old_pins [dict create]
dict for {name ops} $kept {
    set net [$block findNet $name]
    set new_pins {}
    foreach {cell pin} [dict get $gained $name] {
        lappend new_pins [[$block findInst $cell] findITerm $pin]
    }
    set x 0.0
    set y 0.0
    foreach pin $new_pins {
        set box [$pin getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $new_pins]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $new_pins]}]
    }
    foreach pin [$net getITerms] {
        if {[lsearch -exact $new_pins $pin] < 0} {
            set box [$pin getBBox]
            dict lappend old_pins $name [list iterm:[[$pin getInst] getName]/[[$pin getMTerm] getName] \
                                             [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $pin disconnect
        }
    }
    foreach port [$net getBTerms] {
        $port disconnect
    }

    set nearest {}
    foreach path [paths $ops] {
        foreach segment [lindex $path 3] {
            lassign $segment layer x0 y0 x1 y1
            set level [[$tech findLayer $layer] getRoutingLevel]
            if {$level < $lowest || $level > $highest} {
                continue
            }
            set near_x [expr {min(max(round($x), min($x0, $x1)), max($x0, $x1))}]
            set near_y [expr {min(max(round($y), min($y0, $y1)), max($y0, $y1))}]
            set gap [expr {hypot($near_x - $x, $near_y - $y)}]
            if {$nearest eq {} || $gap < [lindex $nearest 3]} {
                set nearest [list [$tech findLayer $layer] $near_x $near_y $gap]
            }
        }
    }
    if {$nearest eq {}} {
        error "spare eco route: $name has no wire on $bottom_layer to $top_layer to join its new pins to"
    }

    lassign $nearest layer near_x near_y gap
    set half [expr {[$layer getWidth] / 2}]
    set port [odb::dbBTerm_create $net ${name}_held]
    $port setIoType INPUT
    set shape [odb::dbBPin_create $port]
    odb::dbBox_create $shape $layer [expr {$near_x - $half}] [expr {$near_y - $half}] \
        [expr {$near_x + $half}] [expr {$near_y + $half}]
    $shape setPlacementStatus FIRM
    puts [format "spare eco route: %s keeps its wire above %s, joined on %s %.3f um from its new pins" \
              $name $top_layer [$layer getName] [expr {$gap / $units}]]
}
puts "spare eco route: held session ready in [elapsed $start]"

# ==============================================================================
# Routing
# ==============================================================================

set start [clock milliseconds]
set_routing_layers -signal $bottom_layer-$top_layer
global_route
puts "spare eco route: global route in [elapsed $start]"

set start [clock milliseconds]
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $::env(REPORTS_DIR)/spare_eco_held_drc.rpt \
    -verbose 1
puts "spare eco route: detailed route in [elapsed $start]"

# The held wire of a kept net touches its old pins, which are off the net in
# this session. The router reports those places, within 0.1 um of such a
# pin, and they are counted apart.
set margin [expr {0.1 * $units}]
set counted 0
set at_old_pins 0
set report [open $::env(REPORTS_DIR)/spare_eco_held_drc.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        set sources [split [string trim $sources]]
        continue
    }
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        continue
    }
    set nets [lsearch -all -inline -glob $sources net:*]
    set name [string range [lindex $nets 0] 4 end]
    set own [expr {[llength $nets] == 1 && [dict exists $old_pins $name]}]
    set touches 0
    if {$own} {
        set pins [dict get $old_pins $name]
        foreach source [lsearch -all -inline -not -glob $sources net:*] {
            if {[lsearch -exact -index 0 $pins $source] < 0} {
                set own 0
            }
        }
        foreach pin $pins {
            lassign $pin - px0 py0 px1 py1
            if {$x0 * $units <= $px1 + $margin && $x1 * $units >= $px0 - $margin &&
                $y0 * $units <= $py1 + $margin && $y1 * $units >= $py0 - $margin} {
                set touches 1
            }
        }
    }
    if {$own && $touches} {
        incr at_old_pins
    } else {
        incr counted
    }
}
close $report
puts "spare eco route: router violations $counted, at the old pins of kept nets $at_old_pins"

# ==============================================================================
# Wires of the changed nets
# ==============================================================================

# On a kept net the router also draws wire over its port, on the old wire.
# Such paths have no via and lie wholly in the old metal, so they are left
# out, and each branch joins the old wire's centre line with its via.
set routes [dict create]
set covers 0
foreach name [dict keys $changed] {
    if {[dict exists $pruned $name]} {
        dict set routes $name [dict get $pruned $name]
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set ops [decode $wire]
    if {[highest_level $ops] > $highest} {
        error "spare eco route: $name has new wire above $top_layer"
    }
    if {[dict exists $kept $name]} {
        set old_boxes {}
        foreach path [paths [dict get $kept $name]] {
            lappend old_boxes {*}[lindex $path 2]
        }
        set ops {}
        foreach path [paths [decode $wire]] {
            lassign $path has_via path_ops boxes
            set covered [expr {!$has_via && [llength $boxes] > 0}]
            foreach box $boxes {
                if {![inside $box $old_boxes]} {
                    set covered 0
                }
            }
            if {$covered} {
                incr covers
            } else {
                lappend ops {*}$path_ops
            }
        }
    }
    dict set routes $name $ops
}
puts "spare eco route: routed nets [dict size $routes], paths over the old wire of kept nets left out $covers"
write_def $::env(OBJECTS_DIR)/spare_eco_held.def

# ==============================================================================
# Patched database
# ==============================================================================

set start [clock milliseconds]
ord::clear
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set block [ord::get_db_block]

set unrouted {}
dict for {name kinds} $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && ![dict exists $kept $name]} {
        odb::dbWire_destroy $wire
    }
    if {[dict exists $routes $name]} {
        encode $net [dict get $routes $name]
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
    if {$pins < 2 && [$net getWire] ne "NULL" && ![dict exists $pruned $name]} {
        error "spare eco route: $name has $pins pin and keeps a wire"
    }
}
if {[llength $unrouted] > 0} {
    error "spare eco route: changed nets without wire: [join $unrouted]"
}
puts "spare eco route: wires written into the patched database in [elapsed $start]"

# ==============================================================================
# Checks
# ==============================================================================

set start [clock milliseconds]
drt::check_drc -output_file $::env(REPORTS_DIR)/spare_eco_drc.rpt
set report [open $::env(REPORTS_DIR)/spare_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/spare_eco_antennas.rpt]
puts "spare eco route: violations $violations, antenna violations $antennas, checked in [elapsed $start]"
if {$violations > 0 || $antennas > 0} {
    write_db $::env(OBJECTS_DIR)/spare_eco_failed.odb
    error "spare eco route: the routed design has $violations violations and $antennas antenna violations"
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
