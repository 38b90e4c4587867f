# ==============================================================================
# clock_report.tcl : insertion delay, skew and slew of each clock
# ==============================================================================
# One corner a session, loaded by timing_session.tcl. CLOCK_LIMITS holds the
# insertion limit of each clock in ps, SKEW_LIMIT the skew limit in ps.

source [file join [file dirname [info script]] timing_session.tcl]

foreach name {CLOCK_LIMITS SKEW_LIMIT} {
    if {![optional $name]} {
        fail "$name is not set"
    }
}
puts "arrivals   late, rising, with the derates of [file tail $::env(SDC_FILE)]"

# ==============================================================================
# Registers of each clock
# ==============================================================================

# The core clock runs on through the AXI clock gate, so the AXI registers
# are reached by both clocks. A register counts for the clock that reaches
# the fewest, which is axi_clk for these.
array set limits $::env(CLOCK_LIMITS)
set clocks [lsort [array names limits]]
set all_pins [all_registers -edge_triggered -clock_pins]
if {[llength $all_pins] == 0} {
    fail "no register in $::env(DESIGN_DB)"
}

set reached {}
foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        fail "no clock $clock in [file tail $::env(SDC_FILE)]"
    }
    set reached_pins($clock) [all_registers -edge_triggered -clock_pins -clock $clock]
    lappend reached [list $clock [llength $reached_pins($clock)]]
}

set claimed [dict create]
foreach entry [lsort -integer -index 1 $reached] {
    set clock [lindex $entry 0]
    set pins {}
    foreach pin $reached_pins($clock) {
        set name [get_full_name $pin]
        if {![dict exists $claimed $name]} {
            dict set claimed $name $clock
            lappend pins $pin
        }
    }
    set clock_pins($clock) $pins
}

# A generated clock is propagated from its own pin even where the wire from
# its master is cut, so every register must be reached by a port's clock too.
set rooted [dict create]
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
            dict set rooted [get_full_name $pin] 1
        }
    }
}
# A spare flip-flop has its clock pin on a tie net. Such a pin is no sink of
# any clock, so it is listed apart. A clock stopped otherwise still fails.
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

set unclocked {}
set tied {}
foreach pin $all_pins {
    set name [get_full_name $pin]
    if {[dict exists $claimed $name] && [dict exists $rooted $name]} {
        continue
    }
    if {[on_tie_net $pin]} {
        lappend tied $name
    } else {
        lappend unclocked $name
    }
}

# ==============================================================================
# Insertion, skew and slew
# ==============================================================================

puts ""
puts [format "%-8s %-6s %9s %9s %9s %9s %9s %9s %9s" \
          clock corner registers mean_ps least_ps most_ps skew_ps slew_mean slew_most]
foreach clock $clocks {
    set pins $clock_pins($clock)
    set count [llength $pins]
    if {$count == 0} {
        fail "no register on $clock"
    }
    set sum 0.0
    set slew_sum 0.0
    set least 1e9
    set most -1e9
    set slew_most 0.0
    foreach pin $pins {
        set name [get_full_name $pin]
        set arrival [number [get_property $pin arrival_max_rise] "arrival at $name"]
        set slew [number [get_property $pin slew_max] "slew at $name"]
        set sum [expr {$sum + $arrival}]
        set slew_sum [expr {$slew_sum + $slew}]
        if {$arrival < $least} {
            set least $arrival
            set earliest($clock) $name
        }
        if {$arrival > $most} {
            set most $arrival
            set latest($clock) $name
        }
        set slew_most [expr {max($slew_most, $slew)}]
    }
    set mean [expr {$sum / $count}]
    set skew [expr {$most - $least}]
    puts [format "%-8s %-6s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" \
              $clock $::env(CORNER) $count $mean $least $most $skew [expr {$slew_sum / $count}] $slew_most]
    set result($clock) [list $mean $most $skew]
}

puts ""
foreach clock $clocks {
    puts "$clock earliest $earliest($clock)"
    puts "$clock latest   $latest($clock)"
}

# The SRAMs count as registers. Their clock pins are listed as well.
foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$instance getName]]] {
        set name [get_full_name $pin]
        if {[dict exists $claimed $name]} {
            puts [format "SRAM %-24s %-8s arrival %6.1f ps, slew %5.1f ps" $name [dict get $claimed $name] \
                      [number [get_property $pin arrival_max_rise] "arrival at $name"] \
                      [number [get_property $pin slew_max] "slew at $name"]]
        }
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

set failures 0
puts ""
if {[llength $tied] > 0} {
    puts "INFO  [llength $tied] registers with the clock pin on a tie net: [lrange $tied 0 4]"
}
if {[llength $unclocked] > 0} {
    puts "FAIL  [llength $unclocked] registers without a clock from a port: [lrange $unclocked 0 4]"
    incr failures
} else {
    puts "PASS  every one of [expr {[llength $all_pins] - [llength $tied]}] registers on a clock from a port"
}
foreach clock $clocks {
    lassign $result($clock) mean most skew
    set ok [expr {$most <= $limits($clock)}]
    puts [format "%s  %s %s insertion %.1f ps (mean %.1f, limit %s)" \
              [expr {$ok ? "PASS" : "FAIL"}] $clock $::env(CORNER) $most $mean $limits($clock)]
    incr failures [expr {!$ok}]
    set ok [expr {$skew <= $::env(SKEW_LIMIT)}]
    puts [format "%s  %s %s skew %.1f ps (limit %s)" \
              [expr {$ok ? "PASS" : "FAIL"}] $clock $::env(CORNER) $skew $::env(SKEW_LIMIT)]
    incr failures [expr {!$ok}]
}
puts "clock report $::env(CORNER): $failures failed"
exit [expr {$failures > 0}]
