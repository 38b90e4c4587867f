# ==============================================================================
# hold_cells.tcl : count of hold repair cells in one database
# ==============================================================================

if {![info exists ::env(DESIGN_DB)] || ![file readable $::env(DESIGN_DB)]} {
    puts "FAIL  no database [expr {[info exists ::env(DESIGN_DB)] ? $::env(DESIGN_DB) : ""}]"
    exit 1
}
if {[catch {read_db $::env(DESIGN_DB)} message]} {
    puts "FAIL  database $::env(DESIGN_DB) not read: $message"
    exit 1
}

# The same rule as hold_report.tcl: the repair names its hold buffers hold<N>.
set count 0
foreach instance [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$instance getName]]} {
        incr count
    }
}
puts "stage_cells\t[file rootname [file tail $::env(DESIGN_DB)]]\t$count"
