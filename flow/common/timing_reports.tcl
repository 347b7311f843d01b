# Slack at both corners and the clock trees' latency and skew

proc write_timing_reports {reports stage} {
    set summary [open $reports/${stage}_timing.rpt w]
    foreach corner {slow fast} {
        puts $summary [format "%-5s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    close $summary
    foreach corner {slow fast} {
        report_clock_latency -corner $corner -digits 1 > $reports/${stage}_latency_$corner.rpt
        report_clock_skew -corner $corner -digits 1 > $reports/${stage}_skew_$corner.rpt
    }
    report_checks -corner slow -path_delay max -group_path_count 20 -digits 1 -fields {slew cap fanout} > $reports/${stage}_setup.rpt
    report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    report_design_area > $reports/${stage}_area.rpt
}
