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
puts $report [format "%-8s %-6s %10s %12s  %s" Check Corner "Slack ps" "TNS ps" "Worst endpoint"]
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
        set path  [lindex $paths 0]
        set total 0.0
        foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [get_property $end slack]}]
        }
        puts $report [format "%-8s %-6s %10.1f %12.1f  %s" $check $corner [get_property $path slack] \
            $total [get_full_name [get_property $path endpoint]]]
    }
}
close $report

foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap input fanout} -digits 1 > $::env(REPORTS_DIR)/6_worst_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap input fanout} -digits 1 > $::env(REPORTS_DIR)/6_worst_hold_$corner.txt
}

set ::env(DSK_CLOCK_REPORT) 6_clocks.txt
source $::env(DSK_FLOW_SCRIPTS)/lane_clock_report.tcl
