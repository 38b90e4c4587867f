# ==============================================================================
# sdc_unmatched.sdc : shift constraints with a misspelt port, for the CI checks
# ==============================================================================
# scan_inn matches no port, and the other ports are left without delays.

current_design xei

create_clock -name clk -period 5000 [get_ports clk]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock clk -max 1500 [get_ports scan_inn[*]]
