# ==========================================================================
# top_slack_report.tcl
# Worst and total slack of the top by corner
# ==========================================================================

# Sourced by the flow after global routing, and by the final report once
# the SPEF is read for each corner.

if {[info exists ::dsk_slack_report]} {
    set slack_report $::dsk_slack_report
} else {
    set slack_report $::env(REPORTS_DIR)/5_1_grt_corners.txt
}

proc worst_slack {delay corner} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return [list 0.0 none none]
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

proc total_negative {delay corner} {
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr count
    }
    return [list $total $count]
}

set file [open $slack_report w]
puts $file [format "%-6s %-6s %10s %12s %10s  %s" Check Corner "Worst ps" "Total ps" Failing "Worst path"]
foreach {check delay corner} {setup max slow  setup max fast  hold min slow  hold min fast} {
    lassign [worst_slack $delay $corner] slack start end
    lassign [total_negative $delay $corner] total count
    puts $file [format "%-6s %-6s %10.1f %12.1f %10d  %s -> %s" $check $corner $slack $total $count $start $end]
}
close $file
