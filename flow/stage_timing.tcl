# ==============================================================================
# stage_timing.tcl : setup and hold of one stage at one corner
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)

set corner [lindex $::env(CORNERS) 0]
set stage  $::env(TIMING_STAGE)
set sdc    [file tail $::env(TIMING_SDC)]
set report [file join $::env(REPORTS_DIR) "timing_${stage}_[file rootname $sdc]_$corner.rpt"]

# Judged as sign-off reads the constraints, with scan_en held in func mode
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built [expr {![string match {[23]_*} $stage]}]
read_sdc $::env(TIMING_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Parasitics
# ==============================================================================

# Placed stages by the placement estimate. Routed stages are extracted, and
# the timer sees the extraction only once it is read back from SPEF.
if {[string match {[234]_*} $stage]} {
    estimate_parasitics -placement
} else {
    set spef [file join $::env(OBJECTS_DIR) "timing_$stage.spef"]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

# ==============================================================================
# Reports
# ==============================================================================

# The timer's own queries answer in seconds.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
set tns   [expr {[sta::total_negative_slack_cmd max] * 1e12}]
puts [format "timing %s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
          $stage [file rootname $sdc] $corner $setup $tns $hold]

report_checks -path_delay max -group_path_count 10 -fields {fanout slew cap} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {fanout slew cap} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

if {$::clock_tree_built} {
    foreach clock [all_clocks] {
        report_clock_skew -clock $clock -digits 1 >> $report
        report_clock_latency -clock $clock -digits 1 >> $report
    }
}

# Every failing endpoint with its worst path, for the classes of the analysis
if {[info exists ::env(ENDPOINTS_OUT)] && $::env(ENDPOINTS_OUT) ne ""} {
    source [file join [file dirname [file normalize [info script]]] .. scripts endpoint_paths.tcl]
}
