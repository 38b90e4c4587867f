# ==============================================================================
# sram_power.tcl : power of each SRAM under the workload's activity
# ==============================================================================
# Reads LIB_FILES (typical corner), NETLIST, SDC_FILE, ACTIVITY (a VCD of the
# SRAM pins) and ACTIVITY_SCOPE, and holds each SRAM to SRAM_LIMIT_MW.

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

foreach name {LIB_FILES NETLIST SDC_FILE ACTIVITY ACTIVITY_SCOPE SRAM_LIMIT_MW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SDC_FILE) $::env(ACTIVITY)] {
    if {![file readable $file]} {
        fail "no file $file"
    }
}

# ==============================================================================
# Netlist and activity
# ==============================================================================

foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design xei
read_sdc $::env(SDC_FILE)
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)

set period [get_property [get_clocks clk] period]
set srams {}
foreach cell [get_cells *] {
    if {[string match fakeram* [get_property $cell ref_name]]} {
        lappend srams $cell
    }
}
if {[llength $srams] == 0} {
    fail "no SRAM in $::env(NETLIST)"
}

# Every SRAM pin must take its activity from the dump. A pin left to the
# default activity would give a figure that the workload did not make.
foreach sram $srams {
    foreach pin [get_pins -of_objects $sram] {
        lassign [get_property $pin activity] density duty origin
        if {$origin ne "vcd"} {
            fail "[get_full_name $pin] has no activity from $::env(ACTIVITY) (origin '$origin')"
        }
    }
}

# ==============================================================================
# Power
# ==============================================================================

set written [clock format [file mtime $::env(NETLIST)] -format "%Y-%m-%d %H:%M"]
puts "netlist    $::env(NETLIST), written $written"
puts "activity   $::env(ACTIVITY)"
puts "corner     typical, clk [format %.0f $period] ps"
puts ""
puts [format "%-18s %10s %10s %10s %10s %9s" instance internal_mW switching_mW leakage_mW total_mW accesses]

set failures 0
set totals {0.0 0.0 0.0 0.0}
set clocked 0
foreach sram $srams {
    dict set by_name [get_full_name $sram] $sram
}
foreach name [lsort -dictionary [dict keys $by_name]] {
    set sram [dict get $by_name $name]
    set figures [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]]
    if {[llength $figures] != 4} {
        fail "no power for $name (read '$figures')"
    }
    foreach value $figures {
        if {![string is double -strict $value]} {
            fail "no power for $name (read '$figures')"
        }
    }
    set milliwatts [lmap value $figures {expr {$value * 1e3}}]
    set totals [lmap sum $totals value $milliwatts {expr {$sum + $value}}]

    # Two transitions of the macro clock are one access.
    set density [lindex [get_property [get_pins -of_objects $sram -filter "name==clk"] activity] 0]
    set accesses [expr {$density / 2.0 * $period * 1e-12}]
    if {$accesses > 0} {
        incr clocked
    }
    puts [format "%-18s %10.4f %10.4f %10.4f %10.4f %8.1f%%" $name {*}$milliwatts [expr {100 * $accesses}]]
    if {[lindex $milliwatts 3] > $::env(SRAM_LIMIT_MW)} {
        incr failures
    }
}
puts [format "%-18s %10.4f %10.4f %10.4f %10.4f" total {*}$totals]
puts ""
puts "Estimates: the SRAM view is typical only. Accesses are the share of clk cycles that clock the macro."

# ==============================================================================
# Verdict
# ==============================================================================

if {$clocked == 0} {
    fail "no SRAM is clocked in $::env(ACTIVITY)"
}
puts [format "%s  every SRAM at most %s mW (%d over)" [expr {$failures ? "FAIL" : "PASS"}] $::env(SRAM_LIMIT_MW) $failures]
exit [expr {$failures > 0}]
