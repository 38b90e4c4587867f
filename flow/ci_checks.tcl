# ==============================================================================
# ci_checks.tcl : constraints, macros and supplies of the placed design
# ==============================================================================
# Run once for each mode's SDC (CI_SDC), in a session of its own, since the
# constraints of one file would stay behind when the next is read.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CI_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)

set ::failures 0
proc verdict {rule ok {detail ""}} {
    puts [format "%-4s  %s  %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $detail]
    if {!$ok} {
        incr ::failures
    }
}

set block [ord::get_db_block]
set sdc   [file tail $::env(CI_SDC)]

# Sign-off reads the constraints with scan_en held, as the flow does not.
unset -nocomplain ::env(SCAN_ENABLE_FREE)

# ==============================================================================
# Constraints that match nothing
# ==============================================================================

# Every query of the constraints must find something, so each one is wrapped
# while the file is read.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query plain_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [plain_QUERY {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(CI_SDC)
verdict "every query of $sdc matches" [expr {[llength $::unmatched] == 0}] [join $::unmatched "; "]

# ==============================================================================
# Unconstrained endpoints
# ==============================================================================

set report_file [file join $::env(REPORTS_DIR) "ci_check_setup_$sdc.rpt"]
check_setup -verbose -unconstrained_endpoints -no_clock > $report_file
set channel [open $report_file]
set lines [lsearch -all -inline -regexp [split [read $channel] "\n"] {\S}]
close $channel
verdict "no unconstrained endpoint under $sdc" [expr {[llength $lines] == 0}] [join [lrange $lines 0 4] " "]

# ==============================================================================
# Macros
# ==============================================================================

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend macros $instance
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    lassign [$macro getOrigin] x y
    set legal [expr {
        [$macro getPlacementStatus] in {FIRM LOCKED FIXED COVER} &&
        [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
        [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] &&
        $x % $grid == 0 && $y % $grid == 0 &&
        [$macro getOrient] in {R0 MY MX R180}}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            set legal 0
        }
    }
    verdict "[$macro getName] placed legally" $legal \
        "[$macro getOrient] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
}

# ==============================================================================
# Supplies
# ==============================================================================

set loose {}
foreach instance [$block getInsts] {
    foreach pin [$instance getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend loose "[$instance getName]/[[$pin getMTerm] getName]"
        }
    }
}
verdict "every supply pin on a supply net" [expr {[llength $loose] == 0}] [join [lrange $loose 0 4] " "]

foreach net {VDD VSS} {
    set broken [catch {check_power_grid -net $net} message]
    verdict "$net grid connected" [expr {!$broken}] [expr {$broken ? $message : ""}]
}

puts "ci checks: $::failures failed"
if {$::failures} {
    exit 1
}
