# ==============================================================================
# xei_shift.sdc : scan shift mode constraints of xei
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

set shift_period 5000

# XEI_GRADE=1250 selects the reset bound and delay of the faster grade.
if {[info exists ::env(XEI_GRADE)] && $::env(XEI_GRADE) eq "1250"} {
    set reset_bound 800
    set reset_delay 400
} else {
    set reset_bound 941
    set reset_delay 470
}

# With scan_mode high u_clock_divider passes clk to the AXI registers, so every
# scan register shifts and captures on this one clock.
create_clock -name clk -period $shift_period [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================================
# Mode
# ==============================================================================

# Scan mode passes clk through the AXI clock gate in u_clock_divider.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free, so that the capture cycle (scan_en low) is checked
# for setup and hold at the tester clock together with the shift paths.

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
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set shift_arrival [at_mean_arrival clk]

# ==============================================================================
# clk interfaces
# ==============================================================================

# Scan chains
set_input_delay  {*}$shift_arrival -max 1500 [get_ports scan_in[*]]
set_input_delay  {*}$shift_arrival -min 0    [get_ports scan_in[*]]
set_output_delay {*}$shift_arrival -max 1500 [get_ports scan_out[*]]
set_output_delay {*}$shift_arrival -min 0    [get_ports scan_out[*]]

# Every other port, held by the tester while the chains shift
set_input_delay  {*}$shift_arrival -max 1500 [get_ports {cap_* seed_ready s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready scan_en scan_mode}]
set_input_delay  {*}$shift_arrival -min 0    [get_ports {cap_* seed_ready s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready scan_en scan_mode}]
set_output_delay {*}$shift_arrival -max 1500 [get_ports {seed_valid seed_data[*] seed_pair[*] seed_resp[*] seed_tap[*] seed_last s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] axi_phase}]
set_output_delay {*}$shift_arrival -min 0    [get_ports {seed_valid seed_data[*] seed_pair[*] seed_resp[*] seed_tap[*] seed_last s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] axi_phase}]

# Both resets are asserted asynchronously and released through their
# synchronizers. Their paths get a bound in place of recovery and removal.
# The bound is the functional one, so the resets keep their functional input
# delay too. The tester's 1500 ps would exceed the bound by itself.
set_input_delay {*}$shift_arrival -max $reset_delay [get_ports {rst_n axi_rst_n}]
set_input_delay {*}$shift_arrival -min 0   [get_ports {rst_n axi_rst_n}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
