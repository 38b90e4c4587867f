# ==============================================================================
# extract_spef.tcl : parasitics of the routed layout for hand-off
# ==============================================================================

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance, and the extraction
# reads it from the database. Set the platform's figures (setRC.tcl, there in
# kilohms) so that the vias are not taken as shorts.
set tech [ord::get_db_tech]
foreach {layer ohms} {
    V1 17.2
    V2 17.2
    V3 17.2
    V4 11.8
    V5 11.8
    V6  8.2
    V7  8.2
    V8  6.3
    V9  6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
