# ==============================================================================
# write_placed_def.tcl : DEF of a routed database without its fill
# ==============================================================================

read_db $::env(DESIGN_DB)
remove_fillers
write_def $::env(DEF_OUT)
