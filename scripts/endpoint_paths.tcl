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
