# ==========================================================================
# check_flat_clocks.tcl
# Flat clock insertion and skew, top and lanes
# ==========================================================================

# Run as: sta -exit -no_init scripts/check_flat_clocks.tcl, from the
# project's root, with DSK_TOP_NETLIST, DSK_LANE_NETLIST, DSK_TOP_PARASITICS
# and DSK_LANE_PARASITICS set. A parasitics variable names a SPEF for every
# corner, or a folder holding slow.spef and fast.spef. DSK_CASE names a Tcl
# file that is sourced after the SDC, to show a fault.

set lanes         {u_lane_xi u_lane_xq u_lane_yi u_lane_yq}
# hclk has the skew bound alone, the insertion cap is the fast clocks'
set clocks        {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}
set capped        {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}
set max_insertion 595.0
set max_skew      100.0
set failures      0

proc give_up {message} {
    puts "FAIL  check_flat_clocks cannot run: $message"
    exit 1
}

foreach name {DSK_TOP_NETLIST DSK_LANE_NETLIST DSK_TOP_PARASITICS DSK_LANE_PARASITICS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set sdc constraints/dsk_top_func.sdc
foreach path [list $::env(DSK_TOP_NETLIST) $::env(DSK_LANE_NETLIST) $sdc] {
    if {![file exists $path]} {
        give_up "no file $path"
    }
}

source [file join [file dirname [info script]] flat_load.tcl]

# Drivers without parasitics, by name without escapes
set unannotated {}
dict for {files name} $parasitics {
    sta::redirect_string_begin
    report_parasitic_annotation -name $name -report_unannotated
    foreach line [split [sta::redirect_string_end] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match "Found *" $line]} {
            dict set unannotated [string map {\\ {}} $line] 1
        }
    }
}

# ---- Sinks -----------------------------------------------------------------

# all_registers gives the regfiles' write clocks but not their read clocks,
# and no RAM clock, so every macro clock pin is added by its cell.
set macros {fakeregfile_64x64 fakeram7_128x64}
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach macro $macros {
    set cells [get_cells -quiet -hierarchical -filter "ref_name == $macro" *]
    foreach pin [get_pins -quiet -of_objects $cells -filter is_clock==1] {
        dict set sinks [get_full_name $pin] $pin
    }
}

# Every sink's clock net must carry parasitics
set bare {}
dict for {name pin} $sinks {
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set driver [string map {\\ {}} [get_full_name [[$edges next] from_pin]]]
        if {[dict exists $unannotated $driver]} {
            dict set bare $driver $name
        }
    }
    $edges finish
}
if {[dict size $bare]} {
    set driver [lindex [dict keys $bare] 0]
    give_up "[dict size $bare] clock nets without parasitics, such as the one from $driver to [dict get $bare $driver]"
}

# ---- Constraints -----------------------------------------------------------

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    give_up "$sdc: $message"
}
set_propagated_clock [all_clocks]

# Insertion counts from the block's port. A source latency in the SDC, such
# as the one that gives the lane clocks' falling edge the duty cycle of the
# converter clock, lies outside the block and is left out, and each sink
# counts from its edge of the ideal waveform.
set_clock_latency -source 0 [all_clocks]

if {[info exists ::env(DSK_CASE)] && [catch {source $::env(DSK_CASE)} message]} {
    give_up "$::env(DSK_CASE): $message"
}

# ---- Arrivals --------------------------------------------------------------

# Late rise arrival at each sink, the more pessimistic insertion, from the
# clock's rising edge. A sink that a clock reaches only inverted (the
# lanes' regfile write clocks) takes its rise from the clock's falling
# edge, and its insertion counts from that edge.
sta::worst_slack_cmd max
set arrivals {}
set macro_pins {}
set inverted {}
dict for {name pin} $sinks {
    set cell [[[$pin instance] cell] name]
    set vertex [lindex [$pin vertices] 0]
    set upright {}
    set fallen {}
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        lassign $key clock corner edge
        if {$clock ni $clocks} {
            continue
        }
        if {$edge eq "rise"} {
            dict set upright $clock $corner [sta::time_sta_ui $time]
        } else {
            dict set fallen $clock $corner [sta::time_sta_ui $time]
        }
    }
    set found $upright
    dict for {clock times} $fallen {
        if {![dict exists $upright $clock]} {
            dict set found $clock $times
            dict lappend inverted $clock $name
        }
    }
    dict for {clock times} $found {
        dict for {corner time} $times {
            dict set arrivals $clock $corner $name $time
            if {$cell in $macros} {
                dict set macro_pins $clock $corner $cell $name 1
            }
        }
    }
}
dict for {clock names} $inverted {
    puts "NOTE  $clock: [llength $names] sinks reached only inverted, counted from the falling edge, such as [lindex $names 0]"
}

# ---- Limits ----------------------------------------------------------------

puts [format "      %-10s %-6s %6s %12s %12s %10s  %s" Clock Corner Sinks "Earliest ps" "Latest ps" \
    "Skew ps" "Latest sink"]
foreach clock $clocks {
    foreach corner {slow fast} {
        if {![dict exists $arrivals $clock $corner]} {
            puts "FAIL  check_flat_clocks cannot run: no sink of $clock at the $corner corner"
            incr failures
            continue
        }
        set pins [dict get $arrivals $clock $corner]
        set sorted [lsort -real -stride 2 -index 1 $pins]
        set earliest [lindex $sorted 1]
        set latest   [lindex $sorted end]
        set skew     [expr {$latest - $earliest}]
        puts [format "      %-10s %-6s %6d %12.1f %12.1f %10.1f  %s" $clock $corner [dict size $pins] \
            $earliest $latest $skew [lindex $sorted end-1]]
        set corner_failed 0
        if {$clock in $capped && $latest > $max_insertion} {
            puts [format "FAIL  insertion %s %s %.1f ps over %.0f ps at %s" $clock $corner $latest \
                $max_insertion [lindex $sorted end-1]]
            set corner_failed 1
        }
        if {$skew > $max_skew} {
            puts [format "FAIL  skew %s %s %.1f ps over %.0f ps, %s to %s" $clock $corner $skew \
                $max_skew [lindex $sorted 0] [lindex $sorted end-1]]
            set corner_failed 1
        }
        if {$corner_failed} {
            incr failures
        } else {
            puts [format "PASS  %s %s: %d sinks, insertion %.1f ps, skew %.1f ps" $clock $corner \
                [dict size $pins] $latest $skew]
        }
    }
}

# The eight regfiles read and the two RAMs run on core_clk
foreach corner {slow fast} {
    foreach {cell needed} {fakeregfile_64x64 8 fakeram7_128x64 2} {
        set found 0
        if {[dict exists $macro_pins core_clk $corner $cell]} {
            set found [dict size [dict get $macro_pins core_clk $corner $cell]]
        }
        if {$found < $needed} {
            puts "FAIL  check_flat_clocks cannot run: $found $cell clock pins on core_clk at the $corner corner, $needed expected"
            incr failures
        } else {
            puts "INFO  $corner: $found $cell clock pins on core_clk"
        }
    }
}

puts ""
if {$failures} {
    puts "check_flat_clocks: $failures failed"
    exit 1
}
puts "check_flat_clocks: insertion and skew met on every clock"
