proc ::report_corners {report title} {
    set channel [open $report a]
    puts $channel "\n$title"
    close $channel
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 1 >> $report
        report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 1 >> $report
    }
    report_tns -max -digits 1 >> $report
    report_tns -min -digits 1 >> $report
}

proc ::slacks {} {
    return [format "setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
