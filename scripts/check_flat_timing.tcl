# ==========================================================================
# check_flat_timing.tcl
# Flat timing of the top with its four lanes
# ==========================================================================

# Run as: sta -exit -no_init scripts/check_flat_timing.tcl, from the
# project's root, with DSK_MODE (func or shift), DSK_TOP_NETLIST and
# DSK_LANE_NETLIST set. DSK_TOP_PARASITICS and DSK_LANE_PARASITICS name a
# SPEF for every corner, or a folder holding slow.spef and fast.spef.
# DSK_CASE names a Tcl file that is sourced after the SDC, to show a fault.

set lanes {u_lane_xi u_lane_xq u_lane_yi u_lane_yq}
set failures 0

proc give_up {message} {
    puts "FAIL  check_flat_timing cannot run: $message"
    exit 1
}

foreach name {DSK_MODE DSK_TOP_NETLIST DSK_LANE_NETLIST DSK_TOP_PARASITICS DSK_LANE_PARASITICS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set mode $::env(DSK_MODE)
set sdc  constraints/dsk_top_$mode.sdc
foreach path [list $::env(DSK_TOP_NETLIST) $::env(DSK_LANE_NETLIST) $sdc] {
    if {![file exists $path]} {
        give_up "no file $path"
    }
}

source [file join [file dirname [info script]] flat_load.tcl]

# ---- Constraints -----------------------------------------------------------

# Before CTS the clock ports drive every sink, and clocks stay ideal. With
# a tree, the SDC is read as after CTS, so its port budgets count from the
# mean clock arrival.
set loads [llength [get_pins -quiet -of_objects [get_nets core_clk]]]
set ::clock_tree_built [expr {$loads <= 16}]
if {[catch {read_sdc $sdc} message]} {
    give_up "$sdc: $message"
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    puts "INFO  mode $mode, clocks propagated"
} else {
    puts "INFO  mode $mode, clocks ideal ($loads sinks on core_clk, no tree yet)"
}

# The top's SDC leaves the crossings inside the lanes to the lane's view.
# Flat, they take the lane SDC's bound on each lane clock.
for {set t 0} {$t < 4} {incr t} {
    set_max_delay 800 -ignore_clock_latency -from [get_clocks lane_clk$t] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks lane_clk$t] -to [get_clocks core_clk]
    set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$t]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$t]
}

# The specification counts the hold of the converter words and of the lane
# clock chains' scan inputs from the lane clock's edge at the port, as the
# top's SDC does at each lane's pin when it reads the views. Flat, the SDC
# sees the lanes' registers and counts its minimum from its reference
# register's clock instead, which starts hold later by the whole insertion
# of the lane clock (about 100 ps at FF and 180 ps at SS). Before each
# hold analysis the minimum takes back that register's early arrival at the
# corner analysed. A second minimum on the same reference adds to the
# first rather than replacing it, and the least one holds, so FF, whose
# arrival is the earlier, is analysed first.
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

if {[info exists ::env(DSK_CASE)]} {
    source $::env(DSK_CASE)
}

# ---- Slack by class --------------------------------------------------------

# A class is where a path starts and ends (a port, the top or a lane) and
# its two clocks. Every endpoint's worst path is sorted into its class.
proc region {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_lane_(xi|xq|yi|yq))/} $name -> lane]} {
        return lane
    }
    if {[llength [get_ports -quiet $name]] && [string first / $name] < 0} {
        return port
    }
    return top
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return unclocked
    }
    return [get_name $clock]
}

proc classes {delay corner} {
    set worst {}
    set paths [find_timing_paths -path_delay $delay -scenes $corner \
        -group_path_count 10000000 -endpoint_path_count 1]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set key [format "%-4s to %-4s %s to %s" [region $start] [region $end] \
            [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
        set slack [get_property $path slack]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack [get_full_name $start] [get_full_name $end]]
        }
    }
    return [list [llength $paths] $worst]
}

set analyses {{setup max slow} {hold min fast} {hold min slow}}
foreach analysis $analyses {
    lassign $analysis check delay corner
    if {$check eq "hold" && $::clock_tree_built} {
        port_hold_budget $corner
    }
    lassign [classes $delay $corner] count worst
    puts ""
    puts "$check, $corner corner, mode $mode: $count endpoints"
    puts [format "      %-36s %10s  %s" Class "Slack ps" "Worst path"]
    if {!$count} {
        puts "FAIL  $check $corner: no timed path"
        incr failures
        continue
    }
    foreach key [lsort [dict keys $worst]] {
        lassign [dict get $worst $key] slack start end
        set mark [expr {$slack < 0 ? "FAIL" : "    "}]
        puts [format "%s  %-36s %10.1f  %s -> %s" $mark $key $slack $start $end]
        if {$slack < 0} {
            incr failures
        }
    }
}

puts ""
if {$failures} {
    puts "check_flat_timing: mode $mode, $failures failed"
    exit 1
}
puts "check_flat_timing: mode $mode, every class met"
