# ==============================================================================
# spare_eco_apply.tcl : spare gates joined into the spare layout
# ==============================================================================

read_db $::env(ECO_START)
source $::env(ECO_PATCH)

set block [ord::get_db_block]

foreach list {eco_spares eco_reconnect eco_ties} {
    if {![info exists $list]} {
        error "spare eco: the patch sets no $list"
    }
}

# ==============================================================================
# Start
# ==============================================================================

proc connections {instance} {
    set pins {}
    foreach pin [$instance getITerms] {
        set net [$pin getNet]
        lappend pins [[$pin getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $pins
}

foreach instance [$block getInsts] {
    set name [$instance getName]
    set start($name) [list [$instance getLocation] [$instance getOrient] [[$instance getMaster] getName] \
                          [$instance getPlacementStatus]]
    set start_pins($name) [connections $instance]
}
puts "spare eco: start cells [array size start], nets [llength [$block getNets]]"

# ==============================================================================
# Nets of the patch
# ==============================================================================

# A net of the patch that the layout lacks is created only under the new
# names, so that a mistyped existing net fails here.
set new_net_pattern [expr {[info exists ::env(ECO_NEW_NETS)] ? $::env(ECO_NEW_NETS) : "eco3_net_*"}]
set created {}
set gained  [dict create]
set lost    [dict create]

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
            error "spare eco: $name is a supply or special net"
        }
        return $net
    }
    if {![string match $::new_net_pattern $name]} {
        error "spare eco: no net $name in the layout, and new nets must match $::new_net_pattern"
    }
    lappend ::created $name
    return [odb::dbNet_create $::block $name]
}

# Moves a pin to a net and keeps both nets in the changed list.
proc move_pin {pin net} {
    set old [$pin getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        dict set ::lost [$old getName] 1
        $pin disconnect
    }
    $pin connect $net
    dict lappend ::gained [$net getName] [[$pin getInst] getName] [[$pin getMTerm] getName]
}

proc pin_of {instance name} {
    set pin [$instance findITerm $name]
    if {$pin eq "NULL"} {
        error "spare eco: [$instance getName] has no pin $name"
    }
    if {[[$pin getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        error "spare eco: [$instance getName]/$name is a supply pin"
    }
    return $pin
}

# ==============================================================================
# Spares
# ==============================================================================

# A spare is named spare_c<column>_r<row>_g<group>_<function>_<index>, and an
# unused one has every input on its group's tie net and its outputs open.
set used [dict create]
foreach entry $eco_spares {
    if {[llength $entry] != 2} {
        error "spare eco: unparsed spare entry: $entry"
    }
    lassign $entry name pins
    if {![regexp {^(spare_c\d+_r\d+_g\d+)_([a-z0-9]+)_\d+$} $name -> group function]} {
        error "spare eco: $name is not named as a spare"
    }
    if {$function in {tielo tiehi}} {
        error "spare eco: the tie cell $name cannot be used as a gate"
    }
    if {[dict exists $used $name]} {
        error "spare eco: $name is listed twice"
    }
    set spare [$block findInst $name]
    if {$spare eq "NULL"} {
        error "spare eco: no spare $name in the layout"
    }
    set low [$block findNet ${group}_low]
    if {$low eq "NULL"} {
        error "spare eco: no tie net ${group}_low"
    }
    foreach pin [$spare getITerms] {
        set terminal [$pin getMTerm]
        if {[$terminal getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$terminal getIoType] eq "INPUT" && [$pin getNet] ne $low} {
            error "spare eco: $name/[$terminal getName] is not on ${group}_low, so $name is in use"
        }
        if {[$terminal getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
            error "spare eco: $name/[$terminal getName] drives [[$pin getNet] getName], so $name is in use"
        }
    }
    if {[llength $pins] % 2 != 0} {
        error "spare eco: odd pin list of $name: $pins"
    }
    set seen {}
    foreach {pin_name net_name} $pins {
        if {$pin_name in $seen} {
            error "spare eco: $name/$pin_name is given twice"
        }
        lappend seen $pin_name
        move_pin [pin_of $spare $pin_name] [net_named $net_name]
    }
    dict set used $name [list $group $seen]
}
puts "spare eco: spares used [dict size $used], new nets [llength $created]"

# ==============================================================================
# Register inputs
# ==============================================================================

foreach entry $eco_reconnect {
    if {[llength $entry] != 3} {
        error "spare eco: unparsed reconnection: $entry"
    }
    lassign $entry name pin_name net_name
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
        error "spare eco: no cell $name"
    }
    set pin [pin_of $instance $pin_name]
    if {![$pin isInputSignal]} {
        error "spare eco: $name/$pin_name is not an input"
    }
    set old [$pin getNet]
    move_pin $pin [net_named $net_name]
    puts "spare eco: $name/$pin_name from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}

# ==============================================================================
# Unused inputs of used spares
# ==============================================================================

# A high input joins the group's TIEHIx1, whose output is open in the spare
# layout and gets a net of its own here.
set tie_cells {}
set tie_high [expr {[info exists ::env(TIEHI_CELL_AND_PORT)] ? $::env(TIEHI_CELL_AND_PORT) : "TIEHIx1 H"}]
set tie_pin  [lindex $tie_high end]
foreach entry $eco_ties {
    if {[llength $entry] != 3} {
        error "spare eco: unparsed tie entry: $entry"
    }
    lassign $entry name pin_name level
    if {![dict exists $used $name]} {
        error "spare eco: tie entry for $name, which the patch does not use"
    }
    lassign [dict get $used $name] group pins
    if {$pin_name in $pins} {
        error "spare eco: $name/$pin_name is both wired and tied"
    }
    set pin [pin_of [$block findInst $name] $pin_name]
    if {![$pin isInputSignal]} {
        error "spare eco: $name/$pin_name is not an input"
    }
    switch -- $level {
        low {
            if {[$pin getNet] ne [$block findNet ${group}_low]} {
                error "spare eco: $name/$pin_name is no longer on ${group}_low"
            }
        }
        high {
            set high [$block findNet ${group}_high]
            if {$high eq "NULL"} {
                set tiehi [$block findInst ${group}_tiehi_0]
                if {$tiehi eq "NULL"} {
                    error "spare eco: group $group has no ${group}_tiehi_0"
                }
                set high [odb::dbNet_create $block ${group}_high]
                lappend created ${group}_high
                move_pin [pin_of $tiehi $tie_pin] $high
                lappend tie_cells [$tiehi getName]
            }
            move_pin $pin $high
        }
        default {
            error "spare eco: tie level of $name/$pin_name must be low or high, not $level"
        }
    }
    dict set used $name [list $group [concat $pins $pin_name]]
}

# ==============================================================================
# Checks
# ==============================================================================

set changed [lsort -unique [concat $created [dict keys $gained] [dict keys $lost]]]
set faults 0

proc fault {text} {
    puts "spare eco: fault: $text"
    incr ::faults
}

proc drivers_and_loads {net} {
    set drivers 0
    set loads 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            incr drivers
        } elseif {[$pin isInputSignal]} {
            incr loads
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    list $drivers $loads
}

foreach name $changed {
    set net [$block findNet $name]
    lassign [drivers_and_loads $net] drivers loads
    if {$drivers > 1} {
        fault "$name has $drivers drivers"
    }
    if {$name in $created && ($drivers != 1 || $loads < 1)} {
        fault "new net $name has drivers $drivers and loads $loads"
    }
    if {$drivers == 0 && $loads > 0} {
        fault "$name has loads and no driver"
    }
    if {$loads == 0} {
        puts "spare eco: $name is left without a load"
    }
}

# Every start cell stays in place with its master, and only the pins that
# the patch names change net.
set named [dict create]
dict for {name entry} $used {
    foreach pin [lindex $entry 1] {
        dict set named $name/$pin 1
    }
}
foreach entry $eco_reconnect {
    dict set named [[$block findInst [lindex $entry 0]] getName]/[lindex $entry 1] 1
}
foreach name $tie_cells {
    dict set named $name/$tie_pin 1
}

set instances 0
foreach instance [$block getInsts] {
    set name [$instance getName]
    incr instances
    if {![info exists start($name)]} {
        fault "$name was added"
        continue
    }
    if {$start($name) ne [list [$instance getLocation] [$instance getOrient] [[$instance getMaster] getName] \
                              [$instance getPlacementStatus]]} {
        fault "$name moved or changed"
    }
    if {$start_pins($name) ne [set pins [connections $instance]]} {
        foreach {pin net} $pins {old_pin old_net} $start_pins($name) {
            if {$net ne $old_net && ![dict exists $named $name/$pin]} {
                fault "$name/$pin changed from $old_net to $net"
            }
        }
    }
}
if {$instances != [array size start]} {
    fault "[expr {[array size start] - $instances}] start cells are missing"
}

puts "spare eco: changed nets [llength $changed], faults $faults"
if {$faults > 0} {
    error "spare eco: $faults faults in the patched layout"
}

# ==============================================================================
# Results
# ==============================================================================

# One net a line: its name, its change (new, gained, lost or both) and the
# pins it gained as a list of cell and pin names.
set list [open $::env(ECO_NETS) w]
foreach name $changed {
    set kinds {}
    if {$name in $created} {
        lappend kinds new
    } else {
        if {[dict exists $gained $name]} {
            lappend kinds gained
        }
        if {[dict exists $lost $name]} {
            lappend kinds lost
        }
    }
    puts $list "$name\t[join $kinds ,]\t[expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]"
}
close $list

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_def $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).def
