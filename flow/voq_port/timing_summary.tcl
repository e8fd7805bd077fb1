# Appends setup and hold to a report, with scan_en free as the flow reads the
# constraints and held low as in functional mode. Totals are the worst over
# the corners, and the worst end of each corner follows them.
proc write_timing_summary {report title} {
    set channel [open $report a]
    puts $channel "\n$title"
    close $channel

    foreach mode {flow func} {
        if {$mode eq "func"} {
            set_case_analysis 0 [get_ports scan_en]
        }
        set channel [open $report a]
        puts $channel "\nscan_en [expr {$mode eq "func" ? "low" : "free"}]"
        close $channel
        report_tns >> $report
        report_wns >> $report
        report_worst_slack -max >> $report
        report_tns -min >> $report
        report_worst_slack -min >> $report
        foreach corner $::env(CORNERS) {
            set channel [open $report a]
            puts $channel "\n$corner corner"
            close $channel
            report_checks -scenes $corner -path_delay max -format end -group_path_count 1 >> $report
            report_checks -scenes $corner -path_delay min -format end -group_path_count 1 >> $report
        }
    }

    report_checks -path_delay max -group_path_count 10 -format end >> $report
    report_checks -path_delay min -group_path_count 10 -format end >> $report
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
    unset_case_analysis [get_ports scan_en]

    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
