# corners
# The stages from the clock tree on time and repair the slow and the fast corner together. The
# list is exported only to those stages, so synthesis and placement keep the slow corner alone.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
$(addprefix do-,4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill 6_report): export CORNERS = slow fast

# clock tree
# clock_tree.tcl places and clones the clock gates, takes the SRAM clock pins off and sets the
# tree builder's options (CTS_ARGS) from the slew target.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_timing.tcl

# The stock repair after the tree would time the SDC that the flow wrote out at placement, which
# has no derates and whose port budgets count from an ideal clock, so repair runs in the
# POST_CTS_TCL hook instead.
export SKIP_CTS_REPAIR_TIMING = 1

# A 10 ps hold margin covers the gap between the flow's parasitics and extraction.
export HOLD_SLACK_MARGIN = 10

# Hold is repaired after the tree with the margin above, so that global and detailed routing
# place and route the hold buffers with the rest. 0 leaves hold to the later stages.
export PLOVER_HOLD_REPAIR ?= 1

# 0 stops the stage after the tree, before setup and hold repair, to judge a tree on its own.
export PLOVER_CTS_REPAIR ?= 1

# 0 builds the tree without the builder's latency balancing (clock_tree.tcl).
export PLOVER_CTS_BALANCE ?= 1
