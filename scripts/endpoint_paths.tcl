# ==============================================================================
# endpoint_paths.tcl : worst setup path to every failing endpoint
# ==============================================================================
# Sourced after a timing session. Writes ENDPOINTS_OUT, one row an endpoint
# with its worst slack in ps and the startpoint of that path, for
# scripts/endpoint_classes.py.

set limit [expr {[info exists ::env(ENDPOINT_SLACK_PS)] ? $::env(ENDPOINT_SLACK_PS) : 0}]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $limit -sort_by_slack]

set out [open $::env(ENDPOINTS_OUT) w]
puts $out "slack_ps\tendpoint\tstartpoint\tdata_ps"
foreach path_end $paths {
    set slack [get_property $path_end slack]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set points [get_property $path_end points]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    puts $out [format "%.1f\t%s\t%s\t%.1f" $slack $endpoint $startpoint [expr {$arrival - $launch}]]
}
close $out
puts "endpoints  [llength $paths] at or below $limit ps written to $::env(ENDPOINTS_OUT)"

# Points of every path, with the die and the SRAMs, for the picture of the
# worst path of each class
if {[info exists ::env(ENDPOINT_POINTS_OUT)] && $::env(ENDPOINT_POINTS_OUT) ne ""} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set out [open $::env(ENDPOINT_POINTS_OUT) w]
    set die [$block getDieArea]
    puts $out [format "die\t%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
                   [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            puts $out [format "macro\t%s\t%.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($units)}] \
                           [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] \
                           [expr {[$box yMax] / double($units)}]]
        }
    }
    foreach path_end $paths {
        set locations {}
        foreach point [get_property $path_end points] {
            set name [get_full_name [get_property $point pin]]
            set inst [$block findInst [regsub {/[^/]+$} $name ""]]
            if {$inst ne "NULL"} {
                set box [$inst getBBox]
            } else {
                set term [$block findBTerm $name]
                if {$term eq "NULL"} {
                    continue
                }
                set box [$term getBBox]
            }
            lappend locations [format "%.2f,%.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
        }
        puts $out "path\t[get_full_name [get_property $path_end endpoint]]\t[join $locations { }]"
    }
    close $out
    puts "points     written to $::env(ENDPOINT_POINTS_OUT)"
}
