# ==============================================================================
# xei_func.sdc : functional mode constraints of xei
# ==============================================================================
# Times are in ps and capacitances in fF, as in the ASAP7 Liberty files.

current_design xei

# The flow sets this to 1 after clock tree synthesis and reads the file again,
# so that the port delays count from the mean clock arrival at the registers.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ==============================================================================
# Clocks
# ==============================================================================

# XEI_GRADE=1250 in the environment selects the faster grade, whose port
# budgets keep their share of the shorter core period.
if {[info exists ::env(XEI_GRADE)] && $::env(XEI_GRADE) eq "1250"} {
    set core_period   800
    set capture_delay 320
    set core_delay    400
    set axi_delay     720
} else {
    set core_period   941
    set capture_delay 375
    set core_delay    470
    set axi_delay     850
}

create_clock -name clk -period $core_period [get_ports clk]

# The AXI clock is clk passed by the clock gate of u_clock_divider in every
# second cycle, so it is high for half a clk period out of two.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_divider.u_phase_gate.u_cell/GCLK]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================================
# Mode
# ==============================================================================

# Functional mode divides the AXI clock and keeps the clock gates' test enables
# off where scan_en does not reach them.
set_case_analysis 0 [get_ports scan_mode]

# Scan shift is off in functional mode. The flow sets SCAN_ENABLE_FREE to leave
# the enable free, so that the shift paths into SI pins get hold repair too.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs get twice the derate.
# XEI_SRAM in the environment names the 256 x 128 SRAM of the wide-word
# derivative.
if {[info exists ::env(XEI_SRAM)] && $::env(XEI_SRAM) eq "fakeram_256x128"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
} else {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
}

# ==============================================================================
# Port drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 2  [get_ports cap_*]
set_load 10 [get_ports seed_*]
set_load 5  [get_ports s_axi_*]
set_load 5  [get_ports {axi_phase rst_n axi_rst_n scan_*}]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set axi_arrival  [at_mean_arrival axi_clk]

# ==============================================================================
# clk interfaces
# ==============================================================================

# Capture stream, west edge
set_input_delay {*}$core_arrival -max $capture_delay [get_ports cap_*]
set_input_delay {*}$core_arrival -min 0   [get_ports cap_*]

# Seed link, east edge
set_input_delay  {*}$core_arrival -max $core_delay [get_ports seed_ready]
set_input_delay  {*}$core_arrival -min 0   [get_ports seed_ready]
set_output_delay {*}$core_arrival -max $core_delay [get_ports {seed_valid seed_data[*] seed_pair[*] seed_resp[*] seed_tap[*] seed_last}]
set_output_delay {*}$core_arrival -min 0   [get_ports {seed_valid seed_data[*] seed_pair[*] seed_resp[*] seed_tap[*] seed_last}]

# AXI clock phase, north edge
set_output_delay {*}$core_arrival -max $core_delay [get_ports axi_phase]
set_output_delay {*}$core_arrival -min 0   [get_ports axi_phase]

# Scan ports, held or idle in this mode
set_input_delay  {*}$core_arrival -max $core_delay [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core_arrival -max $core_delay [get_ports scan_out[*]]
set_output_delay {*}$core_arrival -min 0   [get_ports scan_out[*]]

# Core reset
set_input_delay {*}$core_arrival -max $core_delay [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0   [get_ports rst_n]

# rst_n is asserted asynchronously and released through u_core_reset_sync.
# Its paths get a bound on their length in place of recovery and removal.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ==============================================================================
# axi_clk interfaces
# ==============================================================================

# AXI4-Lite slave, north edge
set_input_delay  {*}$axi_arrival -max $axi_delay [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay  {*}$axi_arrival -min 0   [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_output_delay {*}$axi_arrival -max $axi_delay [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay {*}$axi_arrival -min 0   [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# AXI reset
set_input_delay {*}$axi_arrival -max $core_delay [get_ports axi_rst_n]
set_input_delay {*}$axi_arrival -min 0   [get_ports axi_rst_n]

# axi_rst_n is asserted asynchronously and released through u_axi_reset_sync.
# Its paths get a bound on their length in place of recovery and removal.
set_max_delay $core_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
