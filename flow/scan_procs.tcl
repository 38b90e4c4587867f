# ==============================================================================
# scan_procs.tcl : net helpers of the scan chain scripts
# ==============================================================================

proc output_net {flop} {
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_out"]
    }
    return [$output getNet]
}

# Removes a net that drives nothing, with the repeaters and tie cells before it.
proc remove_dead_net {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
        set driver [$net getFirstOutput]
        odb::dbNet_destroy $net
        set net NULL
        if {$driver ne "NULL"} {
            set cell [$driver getInst]
            if {[regexp {^(BUF|HB|INV|TIE)} [[$cell getMaster] getName]]} {
                foreach pin [$cell getITerms] {
                    if {[$pin isInputSignal]} {
                        set net [$pin getNet]
                    }
                }
                odb::dbInst_destroy $cell
            }
        }
    }
}
