# ==========================================================================
# top_clock_repair.tcl
# RAM clocks, branch balance and repair after the top tree
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(DSK_FLOW_SCRIPTS)/top_clock_lib.tcl

# ---- Port budgets from the tree --------------------------------------------

# The SDC measures the mean clock arrival at the port registers once the
# tree exists, so it is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(DSK_TOP_SDC)
set_propagated_clock [all_clocks]

# ---- RAM clocks on the register tree ---------------------------------------

# Each RAM clock pin (25 fF) gets a buffer of its own, so that its load
# does not slow the branch it hangs on; unbuffered on a third-level net it
# made 160 registers 74 ps late. The buffer takes the net of the register
# tree that brings the pin nearest the registers' mean arrival at SS: the
# nets of the six buffers nearest the pin are tried, and the two levels of
# nets above them.
proc tree_nets {root} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
                if {[regexp {^(clkbuf|delaybuf)} [$driver getName]]
                    && [string match "*${root}_regs*" [$driver getName]]} {
                    lappend nets [list $net $driver]
                }
                break
            }
        }
    }
    return $nets
}

# The registers' mean barely moves with one branch, so it is measured once
# for each branch, which saves a walk over all registers at every step.
proc measure_means {} {
    foreach clock {core_clk hclk} {
        set ::dsk_mean($clock) [mean_clock_arrival $clock slow]
    }
}

proc ram_offset {name root} {
    estimate_parasitics -placement
    return [expr {[pin_latency $name/clk $root slow] - $::dsk_mean($root)}]
}

measure_means
foreach entry $::dsk_ram_clocks {
    lassign $entry name root
    set pin [[$block findInst $name] findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach item [tree_nets $root] {
        lassign $item net driver
        lassign [$driver getLocation] bx by
        lappend nearest [list [expr {abs($bx - $x) + abs($by - $y)}] $net $driver]
    }
    set candidates {}
    foreach item [lrange [lsort -real -index 0 $nearest] 0 5] {
        lassign $item distance net driver
        for {set level 0} {$level < 3 && $driver ne ""} {incr level} {
            lappend candidates $net
            set input [$driver findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set net [$input getNet]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
        }
    }
    set candidates [lsort -unique $candidates]
    if {![llength $candidates]} {
        utl::error FLW 211 "No net of the $root register tree for $name."
    }

    $pin connect [lindex $candidates 0]
    estimate_parasitics -placement
    insert_buffer -load_pins [list $name/clk] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list [expr {$x / double($dbu) - 1.5}] [expr {$y / double($dbu)}]] \
        -buffer_name ram_clock_buf -net_name ram_clock_net
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
        }
    }
    set best ""
    foreach net $candidates {
        $input disconnect
        $input connect $net
        set offset [ram_offset $name $root]
        if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
            set best [list $offset $net]
        }
    }
    $input disconnect
    $input connect [lindex $best 1]
    utl::info FLW 212 [format "%s clock buffered from %s, %+.1f ps from the mean at SS." $name \
        [[lindex $best 1] getName] [ram_offset $name $root]]
}

# ---- Off-centre drivers ----------------------------------------------------

# The tree builder leaves the last level of a small gated tree beside its
# root: in T14 five level-3 buffers of u_tap/buffer_clk stood 36 to 54 um
# from the centre of their registers, and the longest of those wires gave
# six snapshot_data clock pins 60.4 ps of slew at TT, over the limit of 60.
# A tree buffer that drives registers alone (beside the tree builder's
# dummy loads, clkload*) and stands more than 10 um from their centre is
# moved there, so that the long wire from its parent carries one input pin
# instead of the registers. The branch balance below
# then measures the moved branches.
set moved 0
foreach net [$block getNets] {
    set driver ""
    set sinks  {}
    set other  0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match clkload* [[$iterm getInst] getName]]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] &&
            ([string match SDFH* [$master getName]] || [string match DFF* [$master getName]])} {
            lappend sinks $iterm
        } else {
            incr other
        }
    }
    if {$driver eq "" || $other || [llength $sinks] < 2} {
        continue
    }
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]] || [$inst isFixed]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
    if {$distance > 10.0} {
        $inst setLocation $centre_x $centre_y
        incr moved
        utl::info FLW 216 [format "%s: %d registers, moved %.1f um to their centre." \
            [$inst getName] [llength $sinks] $distance]
    }
}
utl::info FLW 217 "Off-centre tree buffers moved: $moved"
estimate_parasitics -placement

# ---- Branch balance --------------------------------------------------------

# The tree builder balances a lane's pin against the top's registers with
# the longest clock path of the lane's view, so the lanes' registers come
# out early on their mean, and so can a clock gate's registers. A buffer is
# put ahead of such a branch until it is within 12 ps of the mean at SS.
proc lane_offset {lane} {
    return [expr {[pin_latency $lane/core_clk core_clk slow] + $::dsk_lane_inside
                  - $::dsk_mean(core_clk)}]
}

proc gate_offset {gate} {
    set clock [expr {[string match u_ahb/* $gate] ? "hclk" : "core_clk"}]
    return [expr {[group_latency [dict get $::dsk_gated $gate] $clock slow]
                  - $::dsk_mean($clock)}]
}

proc balance {name pin offset_command} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
    set location [list [expr {[$box xMax] / double($dbu) + 1.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    estimate_parasitics -placement
    set before [{*}$offset_command]
    set offset $before
    set added 0
    while {$offset < -12.0 && $added < 6} {
        insert_buffer -load_pins [list $pin] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
            -buffer_name clkbalance_buf -net_name clkbalance_net
        incr added
        estimate_parasitics -placement
        set offset [{*}$offset_command]
    }
    utl::info FLW 213 [format "%s: %+.1f ps from the mean at SS, %+.1f after %d buffers." \
        $name $before $offset $added]
    measure_means
}

set ::dsk_lane_inside [lane_latency [lane_view slow]]
foreach lane {u_lane_xi u_lane_xq u_lane_yi u_lane_yq} {
    balance $lane $lane/core_clk [list lane_offset $lane]
}
set ::dsk_gated [gated_registers]
foreach gate [dict keys $::dsk_gated] {
    balance $gate $gate/CLK [list gate_offset $gate]
}
estimate_parasitics -placement

# ---- Late leaves -----------------------------------------------------------

# Leaves far from the trunk come out late (up to 60 ps at SS), which puts
# port registers outside the port skew limit of 44 ps. A leaf whose
# registers average more than 25 ps after the mean is fed instead from
# the net of the register tree that brings it nearest, among the eight
# within 40 um of it.
proc leaf_groups {} {
    set groups {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set clock_pin [$inst findITerm CLK]
        if {[[$inst getMaster] isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set net [$clock_pin getNet]
        if {[string match clknet_*core_clk_regs [$net getName]]} {
            dict lappend groups [$net getName] $pin
        }
    }
    return $groups
}

proc leaf_offset {pins} {
    estimate_parasitics -placement
    return [expr {[group_latency $pins core_clk slow] - $::dsk_mean(core_clk)}]
}

estimate_parasitics -placement
set late {}
dict for {leaf pins} [leaf_groups] {
    set offset [expr {[group_latency $pins core_clk slow] - $::dsk_mean(core_clk)}]
    if {$offset > 25.0} {
        lappend late $leaf $pins $offset
    }
}

set reach [expr {40 * $dbu}]
foreach {leaf pins before} $late {
    set net [$block findNet $leaf]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    set input [$buffer findITerm A]
    set parent [$input getNet]
    lassign [$buffer getLocation] x y
    set nearby {}
    foreach item [tree_nets core_clk] {
        lassign $item candidate driver
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$candidate ne $net && $candidate ne $parent && $distance <= $reach} {
            lappend nearby [list $distance $candidate]
        }
    }
    set best [list $before $parent]
    foreach item [lrange [lsort -real -index 0 $nearby] 0 7] {
        set candidate [lindex $item 1]
        $input disconnect
        $input connect $candidate
        set offset [leaf_offset $pins]
        if {abs($offset) < abs([lindex $best 0])} {
            set best [list $offset $candidate]
        }
    }
    $input disconnect
    $input connect [lindex $best 1]
    utl::info FLW 214 [format "%s: %+.1f ps from the mean at SS, %+.1f fed from %s." $leaf $before \
        [lindex $best 0] [[lindex $best 1] getName]]
}
estimate_parasitics -placement

# ---- Repair ----------------------------------------------------------------

# Each converter bit needs a delay chain for hold, as long as the lane's
# own clock latency, so the default cap of 20% on hold buffers is too low.
repair_timing_helper -max_buffer_percent 40
source $::env(DSK_FLOW_SCRIPTS)/hold_mend.tcl
hold_mend $::env(HOLD_SLACK_MARGIN) 12
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect

source $::env(DSK_FLOW_SCRIPTS)/top_clock_report.tcl
