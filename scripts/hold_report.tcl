# ==============================================================================
# hold_report.tcl : paths through each hold repair cell, one mode and corner
# ==============================================================================
# Reads LIB_FILES, DESIGN_DB, SDC_FILE and SPEF (or PARASITICS=placement with
# LAYER_PARASITICS_FILE), and writes HOLD_OUT, a tab-separated table that
# scripts/hold_report.py reads. MODE and CORNER label the rows.

source [file join [file dirname [info script]] session_setup.tcl]

require {MODE CORNER LIB_FILES DESIGN_DB SDC_FILE HOLD_OUT}

# ==============================================================================
# Libraries, layout and constraints
# ==============================================================================

set block [read_layout]

# Sign-off reads the parasitics before and after the SDC, since the arrival
# queries of the SDC fix each net's reduced model.
read_parasitics
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    fail "constraints $::env(SDC_FILE) not read: $message"
}
set_propagated_clock [all_clocks]
set parasitics [read_parasitics]

puts "database   $::env(DESIGN_DB)"
puts "mode       $::env(MODE), corner $::env(CORNER)"
puts "parasitics $parasitics"
puts "pessimism  common clock path removed: [expr {[sta::crpr_enabled] ? "yes" : "no"}]"

# ==============================================================================
# Hold repair cells
# ==============================================================================

# The repair names every buffer that it inserts for hold hold<N>, and no
# other step of the flow uses that name.
set hold_cells [dict create]
foreach instance [$block getInsts] {
    if {[regexp {^hold\d+$} [$instance getName]]} {
        dict set hold_cells [$instance getName] $instance
    }
}
puts "hold cells [dict size $hold_cells]"

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

proc um {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc instance_of {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    return [get_full_name [$pin instance]]
}

proc master_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    return [get_property [$pin instance] ref_name]
}

# Early arrival of the rising clock at a register's clock pin, in ps
proc clock_pin_arrival {register side} {
    foreach name {CLK clk} {
        set pin [get_pins -quiet $register/$name]
        if {[llength $pin] == 1} {
            set arrival [get_property $pin arrival_${side}_rise]
            if {[string is double -strict $arrival]} {
                return [format %.2f $arrival]
            }
        }
    }
    return ""
}

set out [open $::env(HOLD_OUT) w]
puts $out [join {mode corner cell master area_um2 x_um y_um width_um height_um slack_ps start end
                 start_master end_master launch_clock capture_clock launch_early_ps launch_late_ps
                 capture_early_ps capture_late_ps crpr_ps hold_ps uncertainty_ps arrival_ps
                 chain_ps chain_cells} \t]

# ==============================================================================
# Worst hold path through each cell
# ==============================================================================

set without_path 0
dict for {name instance} $hold_cells {
    set master [$instance getMaster]
    set box    [$instance getBBox]
    set area   [format %.4f [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]]
    set place  [list [um [$box xMin]] [um [$box yMin]] [um [$box getDX]] [um [$box getDY]]]

    set output [get_pins -quiet $name/Y]
    set ends {}
    if {[llength $output] == 1} {
        set ends [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} {
        incr without_path
        puts $out [join [concat $::env(MODE) $::env(CORNER) $name [$master getName] $area $place \
                             [lrepeat 17 ""]] \t]
        continue
    }
    set end [lindex $ends 0]

    # Delay that runs of hold cells add on the path: from the input of the
    # first cell of a run to the pin that the last one drives
    set points [$end points]
    set chain 0.0
    set cells 0
    set run_start ""
    for {set index 0} {$index < [llength $points]} {incr index} {
        set point [lindex $points $index]
        set pin   [$point pin]
        set owner [instance_of $pin]
        set inside [expr {$owner ne "" && [dict exists $hold_cells $owner]}]
        if {$inside && $run_start eq "" && [sta::pin_direction $pin] eq "input"} {
            set run_start [$point arrival]
        }
        if {$inside && [sta::pin_direction $pin] eq "output"} {
            incr cells
        }
        if {!$inside && $run_start ne ""} {
            set chain [expr {$chain + [$point arrival] - $run_start}]
            set run_start ""
        }
    }

    set start_pin [$end startpoint]
    set end_pin   [$end pin]
    set launch    [instance_of $start_pin]
    set capture   [instance_of $end_pin]
    set launch_clock  [expr {[$end startpoint_clock] eq "NULL" ? "" : [get_full_name [$end startpoint_clock]]}]
    set capture_clock [expr {[$end target_clk] eq "NULL" ? "" : [get_full_name [$end target_clk]]}]

    # A port starts from its input delay, a register from its clock pin.
    if {[$start_pin is_top_level_port]} {
        set launch_early [ps [[lindex $points 0] arrival]]
        set launch_late  $launch_early
    } else {
        set launch_early [clock_pin_arrival $launch min]
        set launch_late  [clock_pin_arrival $launch max]
    }
    if {$capture eq ""} {
        set capture_early ""
    } else {
        set capture_early [clock_pin_arrival $capture min]
    }
    set capture_late [ps [$end target_clk_arrival]]
    set crpr         [ps [expr {-[$end check_crpr]}]]
    set margin       [ps [$end margin]]
    set required     [$end data_required_time]
    set uncertainty  [format %.2f [expr {($required - [$end target_clk_arrival] - [$end check_crpr] - [$end margin]) * 1e12}]]

    puts $out [join [list $::env(MODE) $::env(CORNER) $name [$master getName] $area {*}$place \
                         [ps [$end slack]] [get_full_name $start_pin] [get_full_name $end_pin] \
                         [master_of $start_pin] [master_of $end_pin] $launch_clock $capture_clock \
                         $launch_early $launch_late $capture_early $capture_late $crpr $margin \
                         $uncertainty [ps [$end data_arrival_time]] [ps $chain] $cells] \t]
}
close $out

# ==============================================================================
# Endpoints
# ==============================================================================

# Hold slack of every endpoint within 50 ps, to compare two extractions
if {[optional HOLD_ENDPOINTS]} {
    set endpoints [open $::env(HOLD_ENDPOINTS) w]
    foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 50] {
        puts $endpoints [join [list [get_full_name [$end pin]] [ps [$end slack]]] \t]
    }
    close $endpoints
}

# ==============================================================================
# Design figures
# ==============================================================================

set worst [sta::worst_slack_cmd min]
puts "worst hold [ps $worst] ps"
puts "cells without a hold path $without_path"

set figures [open $::env(HOLD_OUT).design w]
set die [$block getDieArea]
puts $figures [join [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \t]
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        set box [$instance getBBox]
        puts $figures [join [list macro [$instance getName] [um [$box xMin]] [um [$box yMin]] \
                                 [um [$box xMax]] [um [$box yMax]]] \t]
    }
}
puts $figures [join [list worst_hold_ps [ps $worst]] \t]
puts $figures [join [list pessimism_removed [sta::crpr_enabled]] \t]
puts $figures [join [list parasitics $parasitics] \t]
close $figures
puts "written $::env(HOLD_OUT)"
