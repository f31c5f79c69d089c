# ==========================================================================
# flat_budget.tcl
# Lane crossings and the converter hold budget, flat
# ==========================================================================

# Sourced by the flat checks after the top's SDC is read. They define
# give_up.

# The top's SDC leaves the crossings inside the lanes to the lane's view.
# Flat, they take the lane SDC's bound on each lane clock.
for {set t 0} {$t < 4} {incr t} {
    set_max_delay 800 -ignore_clock_latency -from [get_clocks lane_clk$t] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks lane_clk$t] -to [get_clocks core_clk]
    set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$t]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$t]
}

# ---- Hold from the port's edge ---------------------------------------------

# The specification counts the hold of the converter words and of the lane
# clock chains' scan inputs from the lane clock's edge at the port, as the
# top's SDC does at each lane's pin when it reads the views. Flat, the SDC
# sees the lanes' registers and counts its minimum from its reference
# register's clock instead, which starts hold later by the reference
# register's whole insertion. Before each hold analysis the minimum takes
# back that register's early arrival at the corner analysed. A second
# minimum on the same reference adds to the first rather than replacing
# it, and the least one holds, so FF, whose arrival is the earlier, is
# analysed first.

set ::taken_back {}
proc port_hold_budget {corner} {
    for {set t 0} {$t < 4} {incr t} {
        set edge [at_mean_arrival lane_clk$t]
        if {[llength $edge] < 4} {
            continue
        }
        set vertex [lindex [[lindex $edge 3] vertices] 0]
        set early {}
        dict for {key time} [::clock_arrival::edges $vertex rise min] {
            if {$key eq [list lane_clk$t $corner rise]} {
                set early [sta::time_sta_ui $time]
            }
        }
        if {$early eq {}} {
            give_up "no early arrival of lane_clk$t at [get_full_name [lindex $edge 3]] at $corner"
        }
        if {[dict exists $::taken_back $t] && $early < [dict get $::taken_back $t]} {
            give_up "lane_clk$t arrives earlier at $corner than at a corner analysed before"
        }
        dict set ::taken_back $t $early
        puts [format "INFO  hold at %s counts from lane_clk%d's edge at the port: %.1f ps taken back at %s" \
                  $corner $t $early [get_full_name [lindex $edge 3]]]
        set ports [get_ports "adc${t}_data\[*\] adc${t}_valid scan_in\[[expr {4 * $t}]\]"]
        set_input_delay {*}$edge -min [expr {-$early}] -add_delay $ports
    }
}
