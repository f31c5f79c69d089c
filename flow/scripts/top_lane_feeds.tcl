# ==========================================================================
# top_lane_feeds.tcl
# Scan control feeds to the lanes south of XI
# ==========================================================================

# A lane's scan_en and test_mode pins sit mid-way along its north edge, so
# for XQ, YI and YQ they face a channel. The router has no track over the
# lanes, and it left test_mode (one net to all four pins) straight across
# them with 114 overflows on M3. Each of these pins gets its own buffer in
# the west column at its channel's height: the port's net then runs along
# the north margin and down the column, and each feed along one channel.

source $::env(DSK_FLOW_SCRIPTS)/top_geometry.tcl

set feed_x [expr {$west_column / 2}]
for {set t 1} {$t < 4} {incr t} {
    set lane [lindex $lane_names $t]
    set feed_y [expr {[lindex $lane_y $t] + $lane_height + $channel / 2}]
    foreach port {scan_en test_mode} {
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $lane/$port] \
            -location [list $feed_x $feed_y] \
            -buffer_name ${lane}_${port}_feed -net_name ${lane}_${port}_feed
        puts "\[INFO FLW-0220\] $lane/$port fed from ($feed_x, $feed_y)"
    }
}

detailed_placement
check_placement -verbose
