source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
file delete $report

estimate_parasitics -global_routing
::report_corners $report "after global routing"
utl::info FLW 991 "after global routing: [::slacks]"

# slew, capacitance and fanout
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# setup and hold
# The nets of the worst routed paths of pass 32 (sorter 3's entries) carry 1.5 to 2.6 times the
# capacitance that placement gave them, and global routing's estimate came within 4 ps of the
# routed worst slack (grt 32 -146.4 ps, final 32a -142.7 ps). Setup and hold are therefore
# repaired here on global-route parasitics, so that detailed routing routes the new cells with
# the rest. The ECO stage then has only what extraction shows to repair: in eco 32 the 3,313
# cells that it added were routed among the kept wires, came out heavier than their placement
# estimate, and setup fell from -142.7 to -254.9 ps. (In grt 16 setup repair here took 40 minutes
# in a grid with overflow; grt 32 and grt 34 have none.)
estimate_parasitics -global_routing
utl::info FLW 995 "before setup and hold repair: [::slacks]"
# Grt 36 left this step at hold -84.1 ps where global routing had -34.4 ps (grt 35: -42.7 to
# -27.8 ps), so the worst hold path is written out with its clock paths here.
::report_corners $report "after slew repair"
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {cap slew fanout} \
    -digits 1 >> $report
# Setup is repaired to a margin, the slack that the block lost between these parasitics and
# extraction of the routed wires (route 38: 44.5 ps, route 41: 66.0 ps).
repair_timing -setup -setup_margin $::env(PLOVER_GRT_SETUP_MARGIN) -repair_tns 100 -max_iterations 1000 -skip_last_gasp \
    -verbose
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# antennas
# The kit has no antenna rules and no diode cell. In grt 18 repair_antennas found nothing to do
# (GRT-0246), and after it and check_antennas the parasitics estimate that follows found no
# global routing (EST-0005). Antennas are left to the sign-off run's check of the routed wires.
utl::info FLW 993 "placement violations after repair: [check_placement -verbose]"

estimate_parasitics -global_routing
::report_corners $report "after repair"
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
utl::info FLW 994 "after repair: [::slacks], report in $report"

# The guides that the flow wrote before this hook predate the repair.
write_guides $::env(RESULTS_DIR)/route.guide
