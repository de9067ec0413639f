# Core area is (cell area + macro area) / 0.56 at 1.5 to 1, from the synthesised netlist.
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 0.666667
export CORE_MARGIN = 2.16
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export GRID_TRACK_SHARE = 0.35
