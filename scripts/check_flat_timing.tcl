# ==========================================================================
# check_flat_timing.tcl
# Flat timing of the top with its four lanes
# ==========================================================================

# Run as: sta -exit -no_init scripts/check_flat_timing.tcl, from the
# project's root, with DSK_MODE (func or shift), DSK_TOP_NETLIST and
# DSK_LANE_NETLIST set. DSK_TOP_PARASITICS and DSK_LANE_PARASITICS name a
# SPEF for every corner, or a folder holding slow.spef and fast.spef.
# DSK_RAM_HOLD_MARGIN is the hold that paths into the estimator's RAMs
# keep at FF (ps). DSK_CASE names a Tcl file that is sourced after the SDC,
# to show a fault. DSK_SDC_DIR is the folder of the top's SDCs, constraints
# unless given (the ECO's patched copies, for example).

set lanes {u_lane_xi u_lane_xq u_lane_yi u_lane_yq}
set failures 0

proc give_up {message} {
    puts "FAIL  check_flat_timing cannot run: $message"
    exit 1
}

foreach name {DSK_MODE DSK_TOP_NETLIST DSK_LANE_NETLIST DSK_TOP_PARASITICS DSK_LANE_PARASITICS DSK_RAM_HOLD_MARGIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set mode $::env(DSK_MODE)
set sdc_dir [expr {[info exists ::env(DSK_SDC_DIR)] && $::env(DSK_SDC_DIR) ne "" ? $::env(DSK_SDC_DIR) : "constraints"}]
set sdc  $sdc_dir/dsk_top_$mode.sdc
foreach path [list $::env(DSK_TOP_NETLIST) $::env(DSK_LANE_NETLIST) $sdc] {
    if {![file exists $path]} {
        give_up "no file $path"
    }
}
if {$sdc_dir ne "constraints"} {
    puts "INFO  constraints from $sdc"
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

source [file join [file dirname [info script]] flat_budget.tcl]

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

# ---- Memories with a typical view only -------------------------------------

# Hold into the estimator's RAMs keeps the specification's margin at FF
if {$::clock_tree_built} {
    set ram_pins [get_pins -quiet u_estimator/u_*_ram/u_ram/*]
    set path [lindex [find_timing_paths -path_delay min -scenes fast -to $ram_pins -group_path_count 1] 0]
    if {![llength $ram_pins] || $path eq ""} {
        puts "FAIL  RAM hold at fast: no path into the estimator's RAMs"
        incr failures
    } else {
        set slack [get_property $path slack]
        set mark [expr {$slack < $::env(DSK_RAM_HOLD_MARGIN) ? "FAIL" : "PASS"}]
        puts [format "%s  RAM hold at fast %.1f ps, margin %s ps  %s -> %s" $mark $slack \
            $::env(DSK_RAM_HOLD_MARGIN) [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        if {$mark eq "FAIL"} {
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
