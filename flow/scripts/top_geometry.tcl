# ==========================================================================
# top_geometry.tcl
# Top outline and lane positions from the lane's size
# ==========================================================================

# Sizes in um. The west column holds the top's port buffers, the margins
# and channels are multiples of the row height and the widths multiples of
# the site width. The east strip is 40 um wide because at 30 um the
# estimator spread into the channel between XQ and YI, away from its RAMs.
set site_width   0.054
set row_height   0.27
set core_margin  0.54
set west_column  4.104
set edge_margin  2.16
set channel      8.1
set east_strip   40.014
set ram_gap      2.16

set top_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster dsk_lane]
set lane_width  [expr {[$lane_master getWidth] / double($top_dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($top_dbu)}]
set ram_master  [[ord::get_db] findMaster fakeram7_128x64]
set ram_width   [expr {[$ram_master getWidth] / double($top_dbu)}]
set ram_height  [expr {[$ram_master getHeight] / double($top_dbu)}]

set die_width  [expr {ceil(($west_column + $lane_width + $east_strip) / $site_width) * $site_width}]
set die_height [expr {ceil((2 * $edge_margin + 4 * $lane_height + 3 * $channel) / $row_height) * $row_height}]

# Lane t of XI, XQ, YI, YQ, from north to south
set lane_names {u_lane_xi u_lane_xq u_lane_yi u_lane_yq}
set lane_x $west_column
set lane_y {}
for {set t 0} {$t < 4} {incr t} {
    lappend lane_y [expr {$die_height - $edge_margin - $lane_height - $t * ($lane_height + $channel)}]
}

# RAMs at mid-height, flush with the core's east edge, with core_clk
# entering between them
set middle [expr {round($die_height / 2 / $row_height) * $row_height}]
set ram_x  [expr {$die_width - $core_margin - $ram_width}]
set ram_y  [list [expr {$middle + $ram_gap / 2}] [expr {$middle - $ram_gap / 2 - $ram_height}]]
