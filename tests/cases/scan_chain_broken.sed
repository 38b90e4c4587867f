# ==============================================================================
# scan_chain_broken.sed : one scan flop held out of shift, for the shift check
# ==============================================================================
# The sequencer's stall copy gets its scan enable tied low, so it loads D in
# place of SI and cuts the chain that runs through it.

/^ *SDFH[^ ]* \\u_pass_sequencer\.stall_copy\$/,/;/s/\.SE([^)]*)/.SE(1'b0)/
