# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TGR_ROOT)/flow/scan_stitch.tcl
export TGR_SCAN_CHAINS = $(RESULTS_DIR)/scan_chains.txt
# Repair margins: the routed wires are longer than the placement and global-route estimates, which left 161 pins
# over the slew limit at sign-off (run ct13). Every repair_design of the flow keeps this margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
