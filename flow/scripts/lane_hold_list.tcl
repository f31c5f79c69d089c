# ==========================================================================
# lane_hold_list.tcl
# Register-to-register hold of the lane at FF, one corner in the session
# ==========================================================================

# Run by lane_route_hold.tcl with DSK_HOLD_DB, DSK_HOLD_SPEF, DSK_HOLD_SDC,
# DSK_HOLD_MARGIN and DSK_HOLD_LIST. With the slow corner loaded beside the
# fast one, the flow's session read hold up to 21 ps worse than sign-off
# does (run R15's routed lane: u_pointer/read_gray[3] D at -21.1 ps against
# +20.7 ps), so hold is judged here with the fast corner alone. Scan enable
# and test mode are left free, as in the flow, so that the list covers
# the functional and the shift paths. Each endpoint whose worst path starts
# at a register and has less than the margin is written with its slack.

source [file dirname [info script]]/asap7_libs.tcl
dsk_read_cell_libs FF
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(DSK_HOLD_DB)
read_spef $::env(DSK_HOLD_SPEF)

set ::clock_tree_built 1
set ::env(DSK_SCAN_FREE) 1
read_sdc $::env(DSK_HOLD_SDC)
set_propagated_clock [all_clocks]

set margin $::env(DSK_HOLD_MARGIN)
set handle [open $::env(DSK_HOLD_LIST) w]
set count 0
set worst ""
# Paths come sorted by group (clock), so every one under 100 ps is read
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 100] {
    set slack [expr {[get_property $path slack]}]
    set start [get_full_name [get_property $path startpoint]]
    # A port's pin is the only startpoint without a hierarchy
    if {[string first / $start] < 0} {
        continue
    }
    set end [get_full_name [get_property $path endpoint]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $end]
    }
    if {$slack < $margin} {
        puts $handle [list $end $slack]
        incr count
    }
}
close $handle
if {$worst eq ""} {
    error "lane hold list: no register-to-register hold path"
}
puts [format "Lane hold list: worst register-to-register hold at FF %.1f ps at %s; %d endpoints under %s ps" \
          {*}$worst $count $margin]
