# ==============================================================================
# spare_cones.tcl : gatesyn script for ECO cones of spare cells
# ==============================================================================
# Run as: gatesyn tools/spare_cones.tcl CONE_VERILOG TOP OUT_DIR CELLS..
# Writes OUT_DIR/netlist.v and OUT_DIR/cell_usage.txt.

lassign $argv cone_file top out_dir
set spare_cells [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# ==============================================================================
# Libraries
# ==============================================================================

foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}

# Every cell but the spare types is barred. Mapping stops (MAP-001) unless
# these hold an inverter, a buffer and a NAND or NOR of two inputs.
set_dont_use *
unset_dont_use $spare_cells

# ==============================================================================
# Settings
# ==============================================================================

set_thread_count 4

# An output that carries an input's net gets an assign, not a buffer.
set_port_buffer -none

read_rtl -top $top $cone_file

# ==============================================================================
# Synthesis
# ==============================================================================

# Without a clock the cone is built for area. High effort takes a few
# inverters fewer than medium on these small cones, in no measurable time.
synthesize -effort high

report_cell_usage -flat > $out_dir/cell_usage.txt
write_netlist $out_dir/netlist.v
