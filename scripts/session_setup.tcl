# ==============================================================================
# session_setup.tcl : libraries, layout and parasitics of a timer session
# ==============================================================================

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc optional {name} {
    return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

proc require {names} {
    foreach name $names {
        if {![optional $name]} {
            fail "$name is not set"
        }
    }
}

# ==============================================================================
# Libraries and layout
# ==============================================================================

# Returns the block of DESIGN_DB
proc read_layout {} {
    foreach library $::env(LIB_FILES) {
        if {![file readable $library]} {
            fail "no Liberty file $library"
        }
        read_liberty $library
    }
    if {![file readable $::env(DESIGN_DB)]} {
        fail "no database $::env(DESIGN_DB)"
    }
    if {[catch {read_db $::env(DESIGN_DB)} message]} {
        fail "database $::env(DESIGN_DB) not read: $message"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        fail "no block in $::env(DESIGN_DB)"
    }
    return $block
}

# ==============================================================================
# Parasitics
# ==============================================================================

# A driver without parasitics is allowed only where its net has no load, as
# on unread ports and the unused carry outputs of adders. Sign-off's SPEF
# leaves out the nets of unread ports, so a name is looked up as a port when
# no pin has it.
proc check_annotation {} {
    with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach line [split $listing "\n"] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {[llength $driver] == 0} {
            set driver [get_ports -quiet $name]
        }
        if {[llength $driver] != 1} {
            fail "unparsed line of the annotation report: $line"
        }
        set net [get_nets -quiet -of_objects $driver]
        if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
            lappend missing [get_full_name $driver]
        }
    }
    if {[llength $missing] > 0} {
        fail "[llength $missing] loaded nets without parasitics in $::env(SPEF): [lrange $missing 0 4]"
    }
}

# Reads SPEF, or estimates wires with PARASITICS=placement, and returns the
# source of the parasitics
proc read_parasitics {} {
    if {[optional SPEF]} {
        if {![file readable $::env(SPEF)]} {
            fail "no parasitics $::env(SPEF)"
        }
        if {[catch {read_spef $::env(SPEF)} message]} {
            fail "parasitics $::env(SPEF) not read: $message"
        }
        check_annotation
        return $::env(SPEF)
    }
    if {[optional PARASITICS] && $::env(PARASITICS) eq "placement"} {
        require LAYER_PARASITICS_FILE
        source $::env(LAYER_PARASITICS_FILE)
        estimate_parasitics -placement
        return "estimated from placement"
    }
    fail "neither SPEF nor PARASITICS=placement is set"
}
