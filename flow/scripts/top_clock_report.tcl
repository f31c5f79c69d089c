# ==========================================================================
# top_clock_report.tcl
# Top clock insertion and skew against the lanes
# ==========================================================================

# Sourced after the tree and by the final report. A lane's registers see
# the top's latency at its pin plus the lane's own, which its view gives as
# the clock tree paths of core_clk.

source $::env(DSK_FLOW_SCRIPTS)/top_clock_lib.tcl
if {[info exists ::dsk_clock_report]} {
    set clock_report $::dsk_clock_report
} else {
    set clock_report $::env(REPORTS_DIR)/4_clock_tree.txt
}

set lanes {u_lane_xi u_lane_xq u_lane_yi u_lane_yq}
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        lappend rams [$inst getName]
    }
}
set gated [gated_registers]

set file [open $clock_report w]
puts $file [format "%-8s %-34s %12s %12s" Corner Sinks "Latency ps" "vs mean ps"]
foreach corner {slow fast} {
    set mean [mean_clock_arrival core_clk $corner]
    set inside [lane_latency [lane_view $corner]]
    puts $file [format "%-8s %-34s %12.1f %12s" $corner "core_clk top registers" $mean ""]
    lassign [register_spread core_clk $corner 44.45] low high beyond
    puts $file [format "%-8s %-34s %12s %12s" $corner "  earliest, latest" "" \
        [format "%+.1f, %+.1f" $low $high]]
    puts $file [format "%-8s %-34s %12d" $corner "  over 5% of the period away" $beyond]
    puts $file [format "%-8s %-34s %12.1f %12s" $corner "lane's own latency" $inside ""]
    foreach lane $lanes {
        set total [expr {[pin_latency $lane/core_clk core_clk $corner] + $inside}]
        puts $file [format "%-8s %-34s %12.1f %12.1f" $corner "$lane registers" $total \
            [expr {$total - $mean}]]
    }
    foreach name $rams {
        set at_pin [pin_latency $name/clk core_clk $corner]
        puts $file [format "%-8s %-34s %12.1f %12.1f" $corner [file tail [file dirname $name]] \
            $at_pin [expr {$at_pin - $mean}]]
    }
    set hclk_mean [mean_clock_arrival hclk $corner]
    puts $file [format "%-8s %-34s %12.1f %12s" $corner "hclk top registers" $hclk_mean ""]
    dict for {gate pins} $gated {
        set clock [expr {[string match u_ahb/* $gate] ? "hclk" : "core_clk"}]
        set reference [expr {$clock eq "hclk" ? $hclk_mean : $mean}]
        set latency [group_latency $pins $clock $corner]
        puts $file [format "%-8s %-34s %12.1f %12.1f" $corner "[file dirname $gate] ([llength $pins])" \
            $latency [expr {$latency - $reference}]]
    }
    for {set t 0} {$t < 4} {incr t} {
        set lane [lindex $lanes $t]
        puts $file [format "%-8s %-34s %12.1f" $corner "lane_clk$t at $lane pin" \
            [pin_latency $lane/lane_clk lane_clk$t $corner]]
    }
}
close $file

report_clock_skew -setup -include_internal_latency -digits 1 >> $clock_report
report_clock_latency -clocks {core_clk hclk} -include_internal_latency -digits 1 >> $clock_report
