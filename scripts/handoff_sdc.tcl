# ==============================================================================
# handoff_sdc.tcl : standalone SDC of one mode from the routed layout
# ==============================================================================
# One corner a session. Each session reads SDC_FILE as sign-off reads it and
# writes the clock arrival of every register to ARRIVALS_OUT. With SDC_OUT set,
# it also writes the standalone SDC from the arrivals of this corner and of
# ARRIVAL_FILES.

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

foreach name {CORNER LIB_FILES DESIGN_DB SPEF SDC_FILE ARRIVALS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CORNER)

# ==============================================================================
# Libraries and layout
# ==============================================================================

foreach library $::env(LIB_FILES) {
    if {![file readable $library]} {
        fail "no Liberty file $library"
    }
    read_liberty $library
}
foreach file [list $::env(DESIGN_DB) $::env(SPEF) $::env(SDC_FILE)] {
    if {![file readable $file]} {
        fail "no input $file"
    }
}
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF)

# ==============================================================================
# Reading the SDC
# ==============================================================================

# Items of an SDC text: {comment LINE}, {blank} and {command TEXT}
proc items {text} {
    set items {}
    set pending ""
    foreach line [split [string trimright $text] \n] {
        set trimmed [string trim $line]
        if {$pending eq "" && $trimmed eq ""} {
            lappend items [list blank ""]
            continue
        }
        if {$pending eq "" && [string index $trimmed 0] eq "#"} {
            lappend items [list comment $trimmed]
            continue
        }
        # Continued lines keep their indent beyond that of the first.
        if {$pending eq ""} {
            set indent [expr {[string length $line] - [string length [string trimleft $line]]}]
        }
        regsub "^ {0,$indent}" $line "" line
        append pending $line \n
        if {[info complete $pending]} {
            lappend items [list command [string trimright $pending]]
            set pending ""
        }
    }
    if {$pending ne ""} {
        fail "unfinished command in $::env(SDC_FILE): $pending"
    }
    return $items
}

proc propagated {} {
    set names {}
    foreach clock [all_clocks] {
        if {[$clock is_propagated]} {
            lappend names [get_name $clock]
        }
    }
    return [lsort $names]
}

# Variables are replaced by their values at the point of use. A value from
# at_mean_arrival becomes a placeholder for the clock's reference pin, which
# is chosen once the arrivals of every corner are known.
proc substitute {text} {
    set result ""
    set at 0
    while {[regexp -start $at -indices {(\{\*\})?\$(?:::)?(\w+)} $text whole expand name]} {
        append result [string range $text $at [expr {[lindex $whole 0] - 1}]]
        set variable [string range $text {*}$name]
        if {![info exists ::$variable]} {
            fail "no value of \$$variable in: $text"
        }
        set value [set ::$variable]
        if {[llength $value] == 4 && [lindex $value 0] eq "-clock" && [lindex $value 2] eq "-reference_pin"} {
            if {[lindex $expand 0] < 0} {
                fail "\$$variable holds a reference pin and is not expanded: $text"
            }
            set clock [lindex $value 1]
            dict set ::references $clock 1
            append result "-clock $clock -reference_pin @$clock@"
        } elseif {[string is double -strict $value]} {
            append result $value
        } else {
            fail "\$$variable is neither a number nor a port reference: $text"
        }
        set at [expr {[lindex $whole 1] + 1}]
    }
    append result [string range $text $at end]

    # A bus index outside braces is a command to a plain Tcl reader.
    regsub -all {(\[get_\w+\s+)([^\s{}\[\]]+\[[^\s\]]*\][^\s{}\]]*)\]} $result {\1{\2}]} result
    return $result
}

proc run {text} {
    if {[catch {uplevel #0 $text} message]} {
        fail "$::env(SDC_FILE): $message"
    }
}

proc keep {lines} {
    lappend ::written {*}$lines
}

# Comment sentences that name a switch of the flow mean nothing outside it.
proc without_switches {lines condition} {
    set names [lmap {whole name} [regexp -all -inline {::(?:env\()?(\w+)} $condition] {set name}]
    set text [string trim [join [lmap line $lines {string trimleft $line "# "}] " "]]
    set kept {}
    foreach sentence [regexp -all -inline {[^.]+\.?} $text] {
        set sentence [string trim $sentence]
        if {$sentence ne "" && ([llength $names] == 0 || ![regexp "\\m([join $names |])\\M" $sentence])} {
            lappend kept $sentence
        }
    }
    set wrapped {}
    set line "#"
    foreach word [split [join $kept " "] " "] {
        if {[string length "$line $word"] > 78 && $line ne "#"} {
            lappend wrapped $line
            set line "#"
        }
        append line " $word"
    }
    if {$line ne "#"} {
        lappend wrapped $line
    }
    return $wrapped
}

set sdc_commands {
    current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_case_analysis set_timing_derate set_driving_cell
    set_load set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_clock_groups set_disable_timing set_max_transition
    set_max_capacitance set_max_fanout set_operating_conditions set_units
}

proc walk {items} {
    foreach item $items {
        lassign $item kind text
        if {$kind eq "comment"} {
            lappend ::paragraph $text
            continue
        }
        if {$kind eq "blank"} {
            keep $::paragraph
            keep {""}
            set ::paragraph {}
            continue
        }
        regexp {^(\S+)} $text whole command
        set before [propagated]
        if {$command eq "if"} {
            # The branch that this session takes is the one written out.
            if {[catch {llength $text} count] || $count ni {3 5}
                    || ($count == 5 && [lindex $text 3] ne "else")} {
                fail "unsupported form of if: $text"
            }
            set condition [lindex $text 1]
            set body [expr {[uplevel #0 [list expr $condition]] ? [lindex $text 2] : [lindex $text 4]}]
            if {[string trim $body] eq ""} {
                set ::paragraph {}
                continue
            }
            keep [without_switches $::paragraph $condition]
            set ::paragraph {}
            regsub {^\s*\n} $body "" body
            walk [items $body]
        } elseif {$command in {set source}} {
            run $text
            set ::paragraph {}
        } elseif {$command in $::sdc_commands} {
            keep $::paragraph
            set ::paragraph {}
            keep [split [substitute $text] \n]
            run $text
        } else {
            fail "$::env(SDC_FILE): $command is no SDC command"
        }

        # The sign-off helper propagates the clocks when it measures them.
        set after [propagated]
        if {$after ne $before} {
            if {[lindex $::written end] ne ""} {
                keep {""}
            }
            keep {
                "# The routed clock tree is timed. Port delays count from the clock pin of"
                "# the register nearest the mean clock arrival at every corner."
            }
            if {[llength $after] == [llength [all_clocks]]} {
                keep {"set_propagated_clock [all_clocks]"}
            } else {
                keep [list "set_propagated_clock \[get_clocks {$after}\]"]
            }
        }
    }
}

# Sign-off reads the SDC after the tree is built, with the scan enable held
# as the functional mode holds it.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_ENABLE_FREE)

set file [open $::env(SDC_FILE)]
set source_text [read $file]
close $file

set references {}
set written {}
set paragraph {}
walk [items $source_text]
keep $paragraph

if {[dict size $references] == 0} {
    fail "$::env(SDC_FILE) has no port delay against a mean clock arrival"
}

# ==============================================================================
# Register clock arrivals of this corner
# ==============================================================================

# The registers are the sign-off helper's sinks of each clock, SRAMs left out
# as sign-off leaves them out of the mean. Each register's early and late
# arrivals are kept apart, because setup reads a port budget from the late
# arrival of the reference pin and hold from its early one. Two registers at
# the same midway arrival differed by 1.1 ps in their late arrival at SS.
if {[info commands ::clock_arrival::sinks] eq ""} {
    fail "the sign-off helper gives no register arrivals in this tool"
}
set macros {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
        dict set macros [string map {\\ ""} [$instance getName]] 1
    }
}

set output [open $::env(ARRIVALS_OUT) w]
foreach clock [dict keys $references] {
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] != 1} {
        fail "$clock has no arrival at the registers of $corner"
    }
    set scene [lindex $found 0]
    set head "($clock ^) r "
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set registers {}
    dict for {pin arrival} [lindex $found 1] {
        set name [get_full_name $pin]
        if {[dict exists $macros [file dirname $name]]} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            fail "no early and late arrival of $name at $corner"
        }
        dict set registers $name [list [expr {$early - $rise}] [expr {$late - $rise}]]
    }
    if {[dict size $registers] == 0} {
        fail "$clock reaches no register at $corner"
    }
    set count [dict size $registers]
    set mean_early [expr {[tcl::mathop::+ {*}[lmap pair [dict values $registers] {lindex $pair 0}]] / $count}]
    set mean_late [expr {[tcl::mathop::+ {*}[lmap pair [dict values $registers] {lindex $pair 1}]] / $count}]
    puts $output [list mean $clock $corner [format %.4f $mean_early] [format %.4f $mean_late]]
    dict for {name pair} $registers {
        lassign $pair early late
        puts $output [list pin $clock $corner [format %.4f $early] [format %.4f $late] $name]
    }
    puts [format "arrivals   %-8s %d registers, mean early %.2f ps and late %.2f ps at %s" \
              $clock $count $mean_early $mean_late $corner]
}
close $output

if {![info exists ::env(SDC_OUT)] || $::env(SDC_OUT) eq ""} {
    exit 0
}

# ==============================================================================
# Reference pins over every corner
# ==============================================================================

set means {}
set arrivals {}
set corners {}
foreach arrival_file [concat $::env(ARRIVAL_FILES) [list $::env(ARRIVALS_OUT)]] {
    if {![file readable $arrival_file]} {
        fail "no arrivals $arrival_file"
    }
    set file [open $arrival_file]
    foreach line [split [string trim [read $file]] \n] {
        switch -- [lindex $line 0] {
            mean {
                lassign $line kind clock file_corner early late
                dict set means $clock $file_corner [list $early $late]
                if {$file_corner ni $corners} {
                    lappend corners $file_corner
                }
            }
            pin {
                lassign $line kind clock file_corner early late name
                dict set arrivals $clock $name $file_corner [list $early $late]
            }
            default {
                fail "unparsed line of $arrival_file: $line"
            }
        }
    }
    close $file
}

# The register whose largest distance from the mean, early or late, over the
# corners is least
set chosen {}
foreach clock [dict keys $references] {
    set ranked {}
    dict for {name by_corner} [dict get $arrivals $clock] {
        if {[dict size $by_corner] != [llength $corners]} {
            continue
        }
        set distance 0
        dict for {file_corner pair} $by_corner {
            foreach value $pair mean [dict get $means $clock $file_corner] {
                set distance [expr {max($distance, abs($value - $mean))}]
            }
        }
        lappend ranked [list $distance $name]
    }
    if {[llength $ranked] == 0} {
        fail "no register of $clock is clocked at every corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] distance name
    if {[llength [get_pins -quiet [list $name]]] != 1} {
        fail "the reference pin $name of $clock can't be found by its name"
    }
    dict set chosen $clock $name
    puts [format "reference  %-8s %s, %.3f ps from the mean early and late arrival at %s at most" \
              $clock $name $distance [join $corners ", "]]
}

# ==============================================================================
# Standalone SDC
# ==============================================================================

set output_name [file tail $::env(SDC_OUT)]
set lines [list "# Generated by make views from $::env(SDC_FILE) and the routed layout. Do not edit."]
set titled 0
set previous ""
foreach line $written {
    if {!$titled && [regexp {^# \S+ : (.*)$} $line whole description]} {
        set line "# $output_name : standalone $description"
        set titled 1
    }
    dict for {clock name} $chosen {
        set line [string map [list "@$clock@" "\[get_pins {$name}\]"] $line]
    }
    if {$line eq "" && $previous eq ""} {
        continue
    }
    lappend lines $line
    set previous $line
}
if {[regexp {@\w+@} [join $lines \n]]} {
    fail "a reference pin was left unresolved"
}
set output [open $::env(SDC_OUT) w]
puts $output [string trimright [join $lines \n]]
close $output
puts "written    $::env(SDC_OUT) from [join $corners ", "]"
