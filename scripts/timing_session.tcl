# ==============================================================================
# timing_session.tcl : one corner of a layout, for the timing checks
# ==============================================================================
# Reads LIB_FILES, DESIGN_DB and SDC_FILE, then the SPEF of the layout or,
# with PARASITICS=placement, wires estimated from placement. DESIGN_PATCH and
# EXTRA_SDC, where set, are sourced after the database and the SDC.

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc number {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no figure for $what (read '$value')"
    }
    return $value
}

proc optional {name} {
    return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

foreach name {CORNER LIB_FILES DESIGN_DB SDC_FILE} {
    if {![optional $name]} {
        fail "$name is not set"
    }
}

# ==============================================================================
# Libraries and layout
# ==============================================================================

foreach library $::env(LIB_FILES) {
    if {![file readable $library]} {
        fail "no Liberty file $library"
    }
    read_liberty $library
}
if {![file readable $::env(DESIGN_DB)]} {
    fail "no database $::env(DESIGN_DB)"
}
read_db $::env(DESIGN_DB)

if {[optional DESIGN_PATCH]} {
    puts "patch      $::env(DESIGN_PATCH)"
    source $::env(DESIGN_PATCH)
}

# ==============================================================================
# Constraints
# ==============================================================================

# The port delays of the SDC count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[optional EXTRA_SDC]} {
    puts "added      $::env(EXTRA_SDC)"
    read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# ==============================================================================
# Parasitics
# ==============================================================================

# The kit has one set of extraction rules, so one SPEF serves every corner.
if {[optional SPEF]} {
    if {![file readable $::env(SPEF)]} {
        fail "no parasitics $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    set parasitics $::env(SPEF)

    # A driver without parasitics is allowed only where its net has no load,
    # as on the unused carry outputs of adders.
    with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach line [split $listing "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} {
            continue
        }
        set pin [get_pins -quiet [string trim $line]]
        if {[llength $pin] != 1} {
            fail "unparsed line of the annotation report: $line"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
            lappend missing [get_full_name $pin]
        }
    }
    if {[llength $missing] > 0} {
        fail "[llength $missing] loaded nets without parasitics in $::env(SPEF): [lrange $missing 0 4]"
    }
} elseif {[optional PARASITICS] && $::env(PARASITICS) eq "placement"} {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    fail "neither SPEF nor PARASITICS=placement is set"
}

proc written {file} {
    return [clock format [file mtime $file] -format "%Y-%m-%d %H:%M"]
}

puts "database   $::env(DESIGN_DB), written [written $::env(DESIGN_DB)]"
puts "corner     $::env(CORNER)"
puts "parasitics $parasitics[expr {[optional SPEF] ? ", written [written $::env(SPEF)]" : ""}]"
