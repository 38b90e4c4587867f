# ==============================================================================
# write_verilog.tcl : netlist of a stage's database, without physical cells
# ==============================================================================

read_db $::env(DESIGN_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VERILOG_OUT)
