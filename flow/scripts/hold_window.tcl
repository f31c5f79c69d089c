# ==========================================================================
# hold_window.tcl
# Hold at lane pins whose setup has no room for another RVT BUFx2
# ==========================================================================

# The lane clock chains' scan inputs (scan_in[0], [4], [8], [12]) meet the
# lane's hold arc only with delay that whole RVT BUFx2 steps can't give
# inside their setup window: T6e kept seven of them in front of
# u_lane_xi/scan_in[0], 78.5 ps at FF, hold -11.8 ps by the lane's view,
# with 25.6 ps of setup at SS, where each more BUFx2 costs 28.3 ps at SS
# for 11.2 ps at FF. An SLVT buffer's delay grows less from FF to SS
# (Liberty tables of BUFx2 at 0.6 fF: RVT 2.10 times, SLVT 1.79 times), so
# the same hold costs less setup in SLVT. The path's one-load buffers
# become SLVT BUFx2, SLVT BUFx2 are added at the pin while the setup floor
# allows, and the last steps take single buffers back to LVT, then RVT,
# which adds about 1 ps and 3 ps at FF.

# Buffers on the worst hold path into a pin that drive that path alone
proc hold_window_buffers {name} {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1] 0]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || ![regexp {^(BUFx2|HB[1-4]xp67)_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name]]} {
            continue
        }
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {[llength $loads] == 1} {
            lappend cells $cell
        }
    }
    return $cells
}

proc hold_window_slacks {name} {
    set pin [get_pins $name]
    return [list [get_property $pin slack_min] [get_property $pin slack_max]]
}

proc hold_window_flavour {cell} {
    regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour
    return $flavour
}

# Pins into the lanes that miss hold by less than margin_ps, with at most
# setup_guard_ps of setup; setup at each stays at setup_floor_ps or more
proc hold_window {margin_ps setup_guard_ps setup_floor_ps {max_added 6}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set names {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $margin_ps] {
        set name [get_full_name [get_property $path endpoint]]
        if {[string match u_lane_*/* $name] && [get_property [get_pins $name] direction] eq "input" && \
                [get_property [get_pins $name] slack_max] <= $setup_guard_ps} {
            lappend names $name
        }
    }
    set report {}
    foreach name $names {
        lassign [hold_window_slacks $name] hold0 setup0
        set swaps 0
        set added 0
        foreach cell [hold_window_buffers $name] {
            if {[hold_window_flavour $cell] ne "SL"} {
                replace_cell $cell BUFx2_ASAP7_75t_SL
                incr swaps
            }
        }
        # SLVT BUFx2 at the pin while the setup that one costs is there
        while {$added < $max_added} {
            lassign [hold_window_slacks $name] hold setup
            if {$hold >= $margin_ps} {
                break
            }
            set iterm [sta::sta_to_db_pin [get_pins $name]]
            set box   [$iterm getBBox]
            set x [expr {[$box xMin] / double($dbu) - 1.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set net [get_full_name [get_nets -of_objects [get_pins $name]]]
            insert_buffer -net $net -load_pins $name -buffer_cell BUFx2_ASAP7_75t_SL \
                -location [list $x $y] -buffer_name hold_window -net_name hold_window_net
            lassign [hold_window_slacks $name] hold_new setup_new
            if {$setup_new < $setup_floor_ps} {
                # Too much: the new buffer goes again
                set driver [get_full_name [get_cells -of_objects [get_pins -of_objects \
                    [get_nets -of_objects [get_pins $name]] -filter "direction == output"]]]
                # remove_buffers with no argument would strip every buffer
                if {![string match hold_window* $driver]} {
                    error "hold window: $name is driven by $driver, not by the buffer just added"
                }
                remove_buffers [get_cells $driver]
                break
            }
            incr added
        }
        # Finer steps: one SLVT buffer at a time back to LVT, then RVT
        foreach target {L R} {
            foreach cell [hold_window_buffers $name] {
                lassign [hold_window_slacks $name] hold setup
                if {$hold >= $margin_ps} {
                    break
                }
                set from [get_property $cell ref_name]
                set flavour [hold_window_flavour $cell]
                if {($target eq "L" && $flavour ne "SL") || ($target eq "R" && $flavour ne "L")} {
                    continue
                }
                replace_cell $cell BUFx2_ASAP7_75t_$target
                lassign [hold_window_slacks $name] hold_new setup_new
                if {$setup_new < $setup_floor_ps} {
                    replace_cell $cell $from
                    break
                }
                incr swaps
            }
        }
        lassign [hold_window_slacks $name] hold setup
        utl::info FLW 246 [format "Hold window %s: hold %.1f -> %.1f ps, setup %.1f -> %.1f ps, %d swaps, %d added" \
            $name $hold0 $hold $setup0 $setup $swaps $added]
        lappend report [list $name $hold $setup]
    }
    return $report
}
