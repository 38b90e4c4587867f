# ==============================================================================
# flat_timing.tcl : stall copies and broadcast root to the lanes
# ==============================================================================
# One corner a session, loaded by timing_session.tcl.

source [file join [file dirname [info script]] timing_session.tcl]

# ==============================================================================
# Startpoints and lane endpoints, by name
# ==============================================================================

# Register names follow the RTL: stall_copy in every lane cluster, in the
# capture writer (root) and in the delay line (head), active_copy in every
# lane cluster, and sample, sample_valid and sample_first at the broadcast
# root. The sequencer's own stall copy paces the drain and drives no lane.
set stall_pattern {^(g_cluster\[\d+\]\.u_cluster|u_capture_writer|u_delay_line)\.stall_copy\M}
set active_pattern {^(g_cluster\[\d+\]\.u_cluster)\.active_copy\M}
set root_pattern  {^u_capture_writer\.sample(_valid|_first)?\M}
set lane_pattern  {^(g_cluster\[\d+\]\.u_cluster\.|u_delay_line\.|u_capture_writer\.u_root_\w+_gate\.)}

set groups [dict create]
set lane_cells [dict create]
# The database escapes the brackets of a name, and the timer does not. The
# escaped name serves as the pattern of get_cells.
foreach instance [[ord::get_db_block] getInsts] {
    set pattern [$instance getName]
    set name [string map {\\ ""} $pattern]
    set master [[$instance getMaster] getName]
    set flop [regexp {^(SDFH|DFFH)} $master]
    if {$flop && [regexp $stall_pattern $name whole prefix]} {
        dict lappend groups "stall copy $prefix" $pattern
    } elseif {$flop && [regexp $active_pattern $name whole prefix]} {
        dict lappend groups "active copy $prefix" $pattern
    } elseif {$flop && [regexp $root_pattern $name]} {
        dict lappend groups "broadcast root" $pattern
    }
    if {($flop || [string match ICG* $master]) && [regexp $lane_pattern $name]} {
        dict set lane_cells $name 1
    }
}

set clusters [llength [lsearch -all -regexp [dict keys $groups] {^stall copy g_cluster}]]
set active_copies [llength [lsearch -all -regexp [dict keys $groups] {^active copy g_cluster}]]
set lane_clusters [lsort -unique [lmap cell [dict keys $lane_cells] {
    expr {[regexp {^g_cluster\[(\d+)\]} $cell whole index] ? $index : "none"}}]]
set lane_clusters [lsearch -all -inline -not -exact $lane_clusters none]
if {[llength $lane_clusters] != $clusters} {
    fail "[llength $lane_clusters] clusters hold lane registers, $clusters have a stall copy"
}
if {$active_copies != $clusters} {
    fail "$active_copies clusters have an active copy, $clusters have a stall copy"
}
puts "found      $clusters cluster stall copies, $active_copies active copies,\
      [dict size $groups] groups of startpoints, [dict size $lane_cells] lane registers and gates"
foreach required {u_capture_writer u_delay_line} {
    if {![dict exists $groups "stall copy $required"]} {
        fail "no stall copy in $required"
    }
}
if {$clusters == 0 || ![dict exists $groups "broadcast root"]} {
    fail "no cluster stall copy or no broadcast root register"
}

# Data pins of lane registers and enables of lane clock gates
proc lane_endpoint {pin} {
    set name [get_full_name $pin]
    set split [string last / $name]
    set cell [string range $name 0 [expr {$split - 1}]]
    set port [string range $name [expr {$split + 1}] end]
    return [expr {[dict exists $::lane_cells $cell] && $port in {D ENA}}]
}

# ==============================================================================
# Paths
# ==============================================================================

set failures 0
set total_endpoints 0
set all_setup {}
set all_hold {}
puts ""
puts [format "%-44s %5s %9s %9s %11s %11s" group flops reached timed setup_ps hold_ps]
foreach group [lsort -dictionary [dict keys $groups]] {
    set names [dict get $groups $group]
    set outputs {}
    foreach name $names {
        lappend outputs {*}[get_pins -of_objects [get_cells $name] -filter "direction==output"]
    }

    # Lane endpoints in the fanout, and those that a setup or hold check times
    set reached [dict create]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        if {[lane_endpoint $pin]} {
            dict set reached [get_full_name $pin] 1
        }
    }
    set worst {}
    set timed [dict create]
    foreach delay {max min} {
        set slack ""
        foreach end [find_timing_paths -from [get_cells $names] -path_delay $delay \
                         -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $end endpoint]
            if {![lane_endpoint $pin]} {
                continue
            }
            dict set timed [get_full_name $pin] 1
            set value [number [get_property $end slack] "slack to [get_full_name $pin]"]
            if {$slack eq "" || $value < $slack} {
                set slack $value
            }
        }
        lappend worst $slack
    }
    lassign $worst setup hold
    set count [dict size $timed]
    incr total_endpoints $count
    puts [format "%-44s %5d %9d %9d %11s %11s" $group [llength $names] [dict size $reached] $count \
              [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]

    set untimed {}
    foreach pin [dict keys $reached] {
        if {![dict exists $timed $pin]} {
            lappend untimed $pin
        }
    }
    if {$count == 0} {
        puts "FAIL  $group reaches no lane endpoint"
        incr failures
    } elseif {[llength $untimed] > 0} {
        puts "FAIL  $group: [llength $untimed] lane endpoints reached but not timed: [lrange $untimed 0 2]"
        incr failures
    } elseif {$setup eq "" || $hold eq "" || $setup < 0 || $hold < 0} {
        puts "FAIL  $group: negative or missing slack"
        incr failures
    }
    if {$setup ne ""} {
        lappend all_setup $setup
    }
    if {$hold ne ""} {
        lappend all_hold $hold
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

if {[llength $all_setup] == 0 || [llength $all_hold] == 0} {
    fail "$::env(CORNER): no timed path to a lane endpoint"
}
puts ""
puts [format "%s  %s worst setup %.1f ps, worst hold %.1f ps, %d lane endpoints" \
          [expr {$failures ? "FAIL" : "PASS"}] $::env(CORNER) [tcl::mathfunc::min {*}$all_setup] \
          [tcl::mathfunc::min {*}$all_hold] $total_endpoints]
puts "flat timing $::env(CORNER): $failures failed"
exit [expr {$failures > 0}]
