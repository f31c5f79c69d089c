# ==========================================================================
# hold_mend.tcl
# Delay cells at lane pins that hold repair leaves
# ==========================================================================

# repair_timing leaves hold misses at the lanes' converter pins (RSZ-0064)
# and adds nothing more to them, though their setup has about 100 ps to
# spare: the top's hold budget counts from the converter clock's edge,
# ahead of the capture registers' clock. Each such pin gets a delay cell
# of its own in front of it, in rounds, until it meets the flow's hold
# margin. A BUFx2 costs 2.4 times its FF delay at SS, an HB4xp67 three
# times as much and more on the pin's wire, which took setup below zero
# where the capture registers sat deep in the lane's tree (release 1.0).
# A pin with more than 200 ps of setup takes the HB4xp67, one cell where
# a BUFx2 would take three.

proc hold_mend_swap {name} {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1] 0]
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne "" && [string match HB* [get_property $cell ref_name]]} {
            replace_cell $cell BUFx2_ASAP7_75t_R
            return 1
        }
    }
    return 0
}

# Parasitics: -placement, -global_routing, or none to keep those at hand
# Pattern names the endpoints mended: the lanes' pins, or the pins of
# the estimator's RAMs, whose view is typical-only
proc hold_mend {margin_ps rounds {parasitics -placement} {setup_guard_ps 40} {pattern u_lane_*/*}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        set names {}
        foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                -slack_max $margin_ps] {
            set name [get_full_name [get_property $path endpoint]]
            if {[string match $pattern $name]} {
                lappend names $name
            }
        }
        # A BUFx2 costs about 28 ps of setup at SS. Where setup has less to
        # spare, an HB delay cell on the path becomes a BUFx2, which gives
        # back more setup than hold, and later rounds add BUFx2 again (the
        # lane clock chains' scan inputs, T4 trial).
        set pins {}
        set swapped 0
        foreach name $names {
            set pin [get_pins $name]
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            if {[get_property $pin slack_max] > $setup_guard_ps} {
                lappend pins $name
            } else {
                incr swapped [hold_mend_swap $name]
            }
        }
        if {$swapped} {
            utl::info FLW 215 "Hold mend: $swapped HB delay cells now BUFx2"
            if {$parasitics ne "none"} {
                estimate_parasitics $parasitics
            }
        }
        if {![llength $pins] && !$swapped} {
            break
        }
        foreach name $pins {
            set iterm [sta::sta_to_db_pin [get_pins $name]]
            set box   [$iterm getBBox]
            set x [expr {[$box xMin] / double($dbu) - 1.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set cell BUFx2_ASAP7_75t_R
            if {[get_property [get_pins $name] slack_max] > 200} {
                set cell HB4xp67_ASAP7_75t_R
            }
            # insert_buffer appends a number to both names
            insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $name]]] -load_pins $name \
                -buffer_cell $cell -location [list $x $y] \
                -buffer_name hold_mend -net_name hold_mend_net
        }
        incr total [llength $pins]
        if {$parasitics ne "none"} {
            estimate_parasitics $parasitics
        }
    }
    utl::info FLW 212 "Hold mend: $total delay cells at $pattern"
    return $total
}
