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

# setup and hold at both corners
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_iterations 400 -skip_last_gasp -verbose
if {$::env(PLOVER_HOLD_REPAIR)} {
    set cells_before [llength [$block getInsts]]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    utl::info FLW 992 "hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# antennas
repair_antennas -iterations 5
utl::info FLW 993 "placement violations after antenna repair: [check_placement -verbose]"
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
::report_corners $report "after repair"
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
utl::info FLW 994 "after repair: [::slacks], report in $report"

# The guides that the flow wrote before this hook predate the repair.
write_guides $::env(RESULTS_DIR)/route.guide
