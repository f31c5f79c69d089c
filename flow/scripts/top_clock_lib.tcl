# ==========================================================================
# top_clock_lib.tcl
# Clock latency queries shared by the top's clock scripts
# ==========================================================================

# The written SDC of a later stage no longer brings the budget helpers
if {[info commands mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
}

# Rise latency of a clock pin at one corner, midway between early and late
proc pin_latency {pin clock corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times $clock $corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Mean rise latency of a list of register clock pins (STA pins)
proc group_latency {pins clock corner} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin $pins {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $times $clock $corner]} {
            set sum [expr {$sum + [dict get $times $clock $corner]}]
            incr count
        }
    }
    return [expr {$count ? [sta::time_sta_ui [expr {$sum / $count}]] : ""}]
}

# Earliest and latest register of a clock against its mean, and how many
# registers lie further from it than a limit, all in ps
proc register_spread {clock corner limit} {
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival $clock $corner]
    set low 0.0
    set high 0.0
    set beyond 0
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times $clock $corner]} {
            continue
        }
        set offset [expr {[sta::time_sta_ui [dict get $times $clock $corner]] - $mean}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
        if {abs($offset) > $limit} {
            incr beyond
        }
    }
    return [list $low $high $beyond]
}

# The lane's own latency to its registers, midway between the clock tree
# paths of core_clk in its view
proc lane_latency {view} {
    set file [open $view]
    set text [read $file]
    close $file
    set start [string first {pin("core_clk")} $text]
    set values {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
        regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc lane_view {corner} {
    if {[info exists ::env(DSK_LIBS)]} {
        set files [dict get $::env(DSK_LIBS) $corner]
    } else {
        set files $::env([string toupper $corner]_LIB_FILES)
    }
    return [lsearch -inline $files *dsk_lane*]
}

# Registers behind each clock gate, as {gate {STA clock pins}}
proc gated_registers {} {
    set groups {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            continue
        }
        set net [$clock_pin getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            if {[string match ICG* [[$driver getMaster] getName]]} {
                dict lappend groups [$driver getName] $pin
                break
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
    }
    return $groups
}
