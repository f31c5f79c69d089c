# ==========================================================================
# timing_classes.tcl
# Worst setup slack at SS by path class
# ==========================================================================

set report [open $::env(REPORTS_DIR)/3_timing_classes.txt w]
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}

proc class_slack {from to} {
    if {![llength [lindex $from 1]] || ![llength [lindex $to 1]]} {
        return ""
    }
    set paths [find_timing_paths -path_delay max -corner slow {*}$from {*}$to -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts $report [format "%-34s %10s  %s" "Class" "Slack ps" "Worst path"]
foreach launch $clocks {
    foreach capture $clocks {
        set class [expr {$launch eq $capture ? "reg to reg $launch" : "crossing $launch to $capture"}]
        set result [class_slack [list -from [all_registers -clock $launch]] \
            [list -to [all_registers -clock $capture]]]
        if {$result ne ""} {
            puts $report [format "%-34s %10s  %s -> %s" $class {*}$result]
        }
    }
    set result [class_slack [list -from [all_inputs]] [list -to [all_registers -clock $launch]]]
    if {$result ne ""} {
        puts $report [format "%-34s %10s  %s -> %s" "input to $launch" {*}$result]
    }
    set result [class_slack [list -from [all_registers -clock $launch]] [list -to [all_outputs]]]
    if {$result ne ""} {
        puts $report [format "%-34s %10s  %s -> %s" "$launch to output" {*}$result]
    }
}

# The worst path of every path group, macros' pins included
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] {
    set clock [get_name [get_property $path endpoint_clock]]
    puts $report [format "%-34s %10.1f  %s -> %s" "group, ending on $clock" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input fanout} -digits 1 > $::env(REPORTS_DIR)/3_worst_setup.txt
report_tns -digits 1 > $::env(REPORTS_DIR)/3_tns.txt
report_worst_slack -max -digits 1 >> $::env(REPORTS_DIR)/3_tns.txt
