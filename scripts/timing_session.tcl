# ==============================================================================
# timing_session.tcl : one corner of a layout, for the timing checks
# ==============================================================================
# Reads LIB_FILES, DESIGN_DB and SDC_FILE, then the SPEF of the layout or,
# with PARASITICS=placement, wires estimated from placement. DESIGN_PATCH and
# EXTRA_SDC, where set, are sourced after the database and the SDC.

source [file join [file dirname [info script]] session_setup.tcl]

proc number {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no figure for $what (read '$value')"
    }
    return $value
}

require {CORNER LIB_FILES DESIGN_DB SDC_FILE}

# ==============================================================================
# Libraries and layout
# ==============================================================================

set block [read_layout]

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
set parasitics [read_parasitics]

proc written {file} {
    return [clock format [file mtime $file] -format "%Y-%m-%d %H:%M"]
}

puts "database   $::env(DESIGN_DB), written [written $::env(DESIGN_DB)]"
puts "corner     $::env(CORNER)"
puts "parasitics $parasitics[expr {[optional SPEF] ? ", written [written $::env(SPEF)]" : ""}]"
