export PLACE_DENSITY = 0.58

# Routability-driven placement took 13 rounds and 17 of the 19 minutes of global placement at
# 150,000 cells, which puts the CI flow well past its budget, so it is off; congestion is
# judged at global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_gate.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_timing.tcl
export SCAN_CHAINS = 8
