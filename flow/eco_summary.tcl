# SLACK SUMMARY
# The kit has one set of extraction rules, so both corners read the same SPEF.
proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc slack_summary {report lines} {
    set handle [open $report a]
    puts $handle [join $lines \n]
    close $handle
    report_wns -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
}
