# ==============================================================================
# synth.tcl : gatesyn script for the scan-ready netlist of xei
# ==============================================================================
# Run as: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
# Writes OUT_DIR/synth.v, its reports and the stages and hints for eqcheck.

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# ==============================================================================
# Libraries
# ==============================================================================

# The first library sets the units, so LVT comes first. SLVT follows for the
# paths that need it, RVT only for the port driver that the SDC names, and the
# SRAM view last.
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
# XEI_SRAM names the 256 x 128 SRAM of the wide-word derivative.
if {[info exists ::env(XEI_SRAM)]} {
    read_liberty $lib_dir/$::env(XEI_SRAM).lib
} else {
    read_liberty $lib_dir/fakeram_256x64.lib
}

# Every flop must have a scan twin (SDFH for DFFHQN), so DFFHQx4, falling-edge
# flops and latches are barred. Scan flops are swapped in after the floorplan.
set_dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQ*
    DHL*
    DLL*
    SDF*
    ICGx1_*
    ICG*DC_*
}

# ==============================================================================
# Settings
# ==============================================================================

set_thread_count 8

read_rtl -top xei -language 1800-2017 $rtl_files

# Registers keep their names and polarity, so that sign-off can pair them with
# the RTL and eqcheck can prove the netlist register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enables of eight or more flops become clock gates, at most sixteen flops each.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8 -max_bits 16

# SLVT costs a fifth more than its LVT twin, so it is taken only where a path
# needs it.
set_layout_estimate -figures {leak_price 0.2}

read_sdc -read_dir /opt/signoff $sdc_file

# ==============================================================================
# Synthesis
# ==============================================================================

synthesize -effort medium -stages $out_dir/stages

report_results
report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_stat.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

write_netlist $out_dir/synth.v
write_hints $out_dir/stages
write_register_record $out_dir/synth_registers.tsv
