# ==========================================================================
# lane_clock_report.tcl
# Clock insertion and skew of the lane at each corner
# ==========================================================================

# Sourced by the flow after the tree (and by later stages with
# DSK_CLOCK_REPORT naming the file), once the constraints have been read
# with the tree built.

# Stages after the tree read the constraints as the flow wrote them, without
# the mean-arrival procedures, which are then loaded here.
if {[info commands mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
}
set ::clock_tree_built 1

set clock_report $::env(REPORTS_DIR)/[expr {[info exists ::env(DSK_CLOCK_REPORT)] ? \
    $::env(DSK_CLOCK_REPORT) : "4_clocks.txt"}]
set file [open $clock_report w]

# ---- Mean arrival at the registers -----------------------------------------

puts $file [format "%-10s %-6s %10s" Clock Corner "Mean (ps)"]
foreach clock [all_clocks] {
    foreach corner {slow fast} {
        puts $file [format "%-10s %-6s %10.1f" [get_name $clock] $corner \
            [mean_clock_arrival [get_name $clock] $corner]]
    }
}

# ---- Regfile clock pins ----------------------------------------------------

puts $file ""
puts $file [format "%-40s %12s %12s" "Regfile clock pin" "Late (ps)" "Early (ps)"]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *] -filter is_clock] {
    puts $file [format "%-40s %12.1f %12.1f" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
puts $file ""
close $file

# ---- Latency and skew ------------------------------------------------------

# Without derates first, which gives the spread of the tree itself, then
# with the constraints' 5% derates, early and late
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set file [open $clock_report a]
puts $file "Without derates"
close $file
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $clock_report
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set file [open $clock_report a]
puts $file "With derates"
close $file
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $clock_report
    report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1 >> $clock_report
    report_clock_skew -hold -scenes $corner -include_internal_latency -digits 1 >> $clock_report
}
