# The outline was fixed at RTL freeze: 56% utilization of the frozen netlist (13,136 um2 of cells
# and 15,169 um2 of macros) at 1.5 to 1 gave a core of 5,098 sites by 679 rows, with a margin of
# 2.16 um to the die.
export DIE_AREA = 0 0 279.612 187.65
export CORE_AREA = 2.16 2.16 277.452 185.49
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export GRID_TRACK_SHARE = 0.35
