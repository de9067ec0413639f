source [file join [file dirname [info script]] tree_sdc.tcl]
source [file join [file dirname [info script]] corners.tcl]

# parasitics at each corner
# The flow reads the SPEF once, for one corner. The kit has one set of extraction rules, so
# both corners read the same file, each by name.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
file delete $report
::report_corners $report "extracted"
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
utl::info FLW 995 "final: [::slacks], report in $report"
