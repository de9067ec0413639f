# The flow's SDC is read again, so the derates, uncertainties and port budgets are the
# committed ones and not the copy that the flow wrote out.
read_sdc $::env(PLOVER_SDC)
estimate_parasitics -placement

# setup repair
# Sizing and rebuffering every failing endpoint, with a cap on the rounds: at 140,000 cells and
# 5,000 failing endpoints an uncapped repair cycled on the worst endpoint for over ten minutes,
# on paths that only RTL changes could close. Hold waits for the clock tree.
repair_timing -setup -repair_tns 100 -max_iterations 2000 -skip_last_gasp -verbose
detailed_placement
optimize_mirroring
utl::info FLW 972 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement

# slow-corner report
# The report is of functional mode as sign-off times it, with scan_en held at 0.
read_sdc constraints/plover_rsu_func.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# worst paths, one line each
set lines {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set start [get_property $path_end startpoint]
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        dict set cells [get_full_name [$pin instance]] 1
    }
    lappend lines [list [sta::time_sta_ui [$path_end slack]] [expr {max(0, [dict size $cells] - 2)}] \
        [get_full_name $start] [get_full_name [$path_end pin]]]
}
set summary [open $::env(REPORTS_DIR)/3_place_paths.txt w]
puts $summary [format "%-9s %-6s %-60s %s" slack levels startpoint endpoint]
foreach line [lrange [lsort -real -index 0 $lines] 0 199] {
    puts $summary [format "%-9.1f %-6d %-60s %s" {*}$line]
}
close $summary
utl::info FLW 971 "placed worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, report in $report"
