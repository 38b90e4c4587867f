# ==============================================================================
# handoff_sdc_check.tcl : hand-off SDC in a fresh timer session
# ==============================================================================
# One mode and corner a session, in sta. EXTRA_SDC, where set, is read after
# SDC_FILE. Slack is held to REFERENCE_SETUP_PS and REFERENCE_HOLD_PS.

set failures 0

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc failed {message} {
    puts "FAIL  $message"
    incr ::failures
}

foreach name {MODE CORNER LIB_FILES NETLIST SPEF SDC_FILE REFERENCE_SETUP_PS REFERENCE_HOLD_PS TOLERANCE_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set label "$::env(MODE) $::env(CORNER)"
set sdc_files [list $::env(SDC_FILE)]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    lappend sdc_files $::env(EXTRA_SDC)
}
foreach file [concat $::env(LIB_FILES) [list $::env(NETLIST) $::env(SPEF)] $sdc_files] {
    if {![file readable $file]} {
        fail "no input $file"
    }
}

# ==============================================================================
# Plain SDC
# ==============================================================================

# Every command must be one that an SDC reader knows, with no variable, no
# sourced file and no branch.
set known_commands {
    current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_case_analysis set_timing_derate set_driving_cell
    set_load set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_clock_groups set_disable_timing set_max_transition
    set_max_capacitance set_max_fanout set_operating_conditions set_units
}
set object_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers}

foreach sdc $sdc_files {
    set file [open $sdc]
    set pending ""
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        append pending $line \n
        if {![info complete $pending]} {
            continue
        }
        set command [string trim $pending]
        set pending ""
        set bare $command
        while {[regsub -all {\{[^{}]*\}} $bare "" bare]} {}
        regexp {^(\S+)} $command whole name
        if {$name ni $known_commands} {
            failed "[file tail $sdc] line $number: $name is no SDC command"
        }
        if {[string first "\$" $bare] >= 0} {
            failed "[file tail $sdc] line $number: a variable"
        }
        foreach {whole inner} [regexp -all -inline {\[\s*([^\s\[\]]*)} $bare] {
            if {$inner ni $object_commands} {
                failed "[file tail $sdc] line $number: $inner is no SDC object command"
            }
        }
    }
    close $file
    if {$pending ne ""} {
        failed "[file tail $sdc]: unfinished command at the end"
    }
}

# ==============================================================================
# Libraries and netlist
# ==============================================================================

foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design xei

# ==============================================================================
# Constraints
# ==============================================================================

# Every warning while reading, such as an object that matches nothing, fails.
sta::redirect_string_begin
foreach sdc $sdc_files {
    if {[catch {read_sdc $sdc} message]} {
        puts "Error: $message"
    }
}
set listing [sta::redirect_string_end]
foreach line [split $listing \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        failed "reading the SDC: $line"
    }
}

# Analysis as sign-off sets it
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ==============================================================================
# Parasitics
# ==============================================================================

# Read after the SDC, so that its port loads count. A driver may lack
# parasitics only where its net has no load.
read_spef $::env(SPEF)
with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $listing \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} {
        continue
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
        set pin [get_ports $name]
        set net [get_nets -quiet $name]
    } else {
        fail "unparsed line of the annotation report: $line"
    }
    if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
        lappend missing [get_full_name $pin]
    }
}
if {[llength $missing] > 0} {
    failed "[llength $missing] loaded nets without parasitics: [lrange $missing 0 4]"
}

# ==============================================================================
# Unconstrained endpoints
# ==============================================================================

# A spare flip-flop's clock pin is on a tie net, which the timer reports as
# an unclocked register pin. Pins driven by a tie cell are listed apart.
# Every other item of check_setup fails, a clock stopped by the constraints
# too.
proc on_tie_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}

with_output_to_variable listing {check_setup -verbose}
set kept {}
set tied {}
set heading ""
foreach line [split [string trim $listing] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![string match " *" $line]} {
        set heading $line
        lappend kept $line
        continue
    }
    set name [string trim $line]
    if {[string match "*unclocked register/latch pin*" $heading] && [llength [get_pins -quiet $name]] == 1 &&
        [on_tie_net [get_pins $name]]} {
        lappend tied $name
        continue
    }
    lappend kept $line
}
set unclocked_heading [lsearch -glob -all $kept "*unclocked register/latch pin*"]
foreach index [lreverse $unclocked_heading] {
    if {$index == [llength $kept] - 1 || ![string match " *" [lindex $kept [expr {$index + 1}]]]} {
        set kept [lreplace $kept $index $index]
    }
}
if {[llength $tied] > 0} {
    puts "INFO  $label: [llength $tied] register clock pins on a tie net: [lrange $tied 0 2]"
}
if {[llength $kept] > 0} {
    failed "check_setup: [lindex $kept 0] [string trim [lindex $kept 1]]"
    puts [join [lrange $kept 0 20] \n]
} else {
    puts "constrained $label: check_setup finds nothing else"
}

# ==============================================================================
# Slack against sign-off
# ==============================================================================

puts ""
foreach {kind side} {setup max hold min} {
    set reference [expr {$::env([string toupper "REFERENCE_${kind}_PS"])}]
    set slack [worst_slack -$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "no $kind slack (read '$slack')"
    }
    set apart [expr {abs($slack - $reference)}]
    set verdict [expr {$apart <= $::env(TOLERANCE_PS) ? "PASS" : "FAIL"}]
    puts [format "%s  %s %s slack %+.2f ps, sign-off %+.2f ps, %.2f ps apart (at most %s)" \
              $verdict $label $kind $slack $reference $apart $::env(TOLERANCE_PS)]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}
puts "handoff sdc $label: $failures failed"
exit [expr {$failures > 0}]
