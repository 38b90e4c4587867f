# ==============================================================================
# handoff_sdc_misspelt.sdc : a misspelt port, for the hand-off SDC check
# ==============================================================================
# Read after a standalone SDC. seed_vaild matches no port, so the timer warns
# while reading and the check fails.

set_load 10 [get_ports seed_vaild]
