# ==========================================================================
# lane_final_report.tcl
# Routed lane slack with parasitics at each corner
# ==========================================================================

# The stock report reads the SPEF once for all corners, which leaves
# fast-corner hold a few ps off. Each corner reads it here on its own.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

set report [open $::env(REPORTS_DIR)/6_lane_timing.txt w]
puts $report [format "%-8s %-6s %10s  %s" Check Corner "Slack ps" "Worst endpoint"]
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
            -sort_by_slack] 0]
        puts $report [format "%-8s %-6s %10.1f  %s" $check $corner [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
puts $report ""
close $report
report_tns -digits 1 >> $::env(REPORTS_DIR)/6_lane_timing.txt
report_tns -min -digits 1 >> $::env(REPORTS_DIR)/6_lane_timing.txt

foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap input fanout} -digits 1 > $::env(REPORTS_DIR)/6_worst_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap input fanout} -digits 1 > $::env(REPORTS_DIR)/6_worst_hold_$corner.txt
}

set ::env(DSK_CLOCK_REPORT) 6_clocks.txt
source $::env(DSK_FLOW_SCRIPTS)/lane_clock_report.tcl
