# global routing
# Repair and antenna repair after global routing run in the POST_GLOBAL_ROUTE_TCL hook, on the
# committed SDC.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export PLOVER_GRT_SETUP_MARGIN = 50

# Global routing of the first full pass (grt 14) still overflowed after its tenth round, 6,930
# tracks, and rose from the fifth; the router is let through with its overflow, after ten
# rounds, so that detailed routing shows what remains. The overflow stands in the route
# report and the congestion reports.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# detailed routing
# The router's first iterations do nearly all of the work, and each later one only repairs the
# markers that remain. The count is capped so that a pass ends in hours, and what remains is
# reported by the routing check.
export DETAILED_ROUTE_END_ITERATION = 12
