if {!$::env(PLOVER_ECO)} {
    exit
}
# ECO_EXTRACT_DB and ECO_EXTRACT_SPEF name the database and the SPEF in the results folder:
# the routed database before the ECO by default, and the ECO's routed database for its
# threshold round.
set extract_db [expr {[info exists ::env(ECO_EXTRACT_DB)] ? $::env(ECO_EXTRACT_DB) : "5_3_fillcell.odb"}]
set extract_spef [expr {[info exists ::env(ECO_EXTRACT_SPEF)] ? $::env(ECO_EXTRACT_SPEF) : "5_4_eco_before.spef"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $extract_db 5_1_grt.sdc

# The detailed router misreads wires that the extractor has been over in the same session
# (thousands of markers and DRT-0206 on the flow's gcd example), and a database written after
# extraction has lost the router's patch shapes: until final 39 the threshold round extracted
# in the session that wrote its database, which then held no patch in its first 3,000 nets
# (the ECO's routed database 4,957), and the kit's deck found 32,433 V1 without an M2 end cap.
# So every extraction of the ECO stage runs here, in a session that writes only the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$extract_spef.partial
file rename -force $::env(RESULTS_DIR)/$extract_spef.partial $::env(RESULTS_DIR)/$extract_spef
