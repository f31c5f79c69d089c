# ==========================================================================
# top_pins.tcl
# Top pins by edge and lane height
# ==========================================================================

source $::env(DSK_FLOW_SCRIPTS)/pins.tcl
source $::env(DSK_FLOW_SCRIPTS)/top_geometry.tcl

set ram_top    [expr {[lindex $ram_y 0] + $ram_height}]
set ram_bottom [lindex $ram_y 1]

# ---- West: converter ports at their lane's height --------------------------

for {set t 0} {$t < 4} {incr t} {
    set bottom [expr {[lindex $lane_y $t] + 1.0}]
    set top    [expr {[lindex $lane_y $t] + $lane_height - 1.0}]
    set centre [expr {[lindex $lane_y $t] + $lane_height / 2}]
    spread_pins [concat [bus_bits adc${t}_data 0 63] lane_rst_n$t] west M6 $bottom [expr {$centre - 0.5}]
    spread_pins lane_clk$t west M6 [expr {$centre - 0.5}] [expr {$centre + 0.5}]
    spread_pins [concat adc${t}_valid [bus_bits adc${t}_data 64 127]] west M6 [expr {$centre + 0.5}] $top
}

# ---- East: outputs at their lane's height ----------------------------------

# XQ and YI face the RAMs over part of their height. Their outputs keep to
# the rest, and the tap link takes 6 um beside each RAM.
for {set t 0} {$t < 4} {incr t} {
    set bottom [expr {[lindex $lane_y $t] + 1.0}]
    set top    [expr {[lindex $lane_y $t] + $lane_height - 1.0}]
    if {$t == 1} {
        set bottom [expr {$ram_top + 6.0}]
    } elseif {$t == 2} {
        set top [expr {$ram_bottom - 6.0}]
    }
    set first [expr {128 * $t}]
    spread_pins [concat [bus_bits out_data $first [expr {$first + 127}]] "out_valid\[$t\]"] \
        east M6 $bottom $top
}

# ---- East: tap link beside the RAMs, core clock between them ---------------

spread_pins [concat [bus_bits tap_data 0 31] tap_valid] east M6 [expr {$ram_bottom - 6.0}] $ram_bottom
spread_pins [concat [bus_bits tap_data 32 63] tap_last tap_ready] east M6 $ram_top [expr {$ram_top + 6.0}]
spread_pins {core_rst_n core_clk} east M6 [expr {[lindex $ram_y 1] + $ram_height}] [lindex $ram_y 0]

# ---- North: AHB and scan ---------------------------------------------------

set ahb [concat hclk hresetn hsel [bus_bits haddr 0 11] [bus_bits htrans 0 1] hwrite \
    [bus_bits hsize 0 2] [bus_bits hwdata 0 31] hready hreadyout [bus_bits hrdata 0 31] hresp hirq]
spread_pins $ahb north M5 [expr {$die_width - 90.0}] [expr {$die_width - 20.0}]

# XI's scan inputs, scan_en and test_mode sit above XI's own scan pins, and
# the top's chains near the east strip
set lane_scan_x [expr {$lane_x + $lane_width / 2}]
spread_pins [concat [bus_bits scan_in 1 3] scan_en test_mode] north M5 \
    [expr {$lane_scan_x - 14.0}] [expr {$lane_scan_x - 2.0}]
# The lane clock chains' ports sit at the lanes' west end
spread_pins {scan_in[0]} north M5 [expr {$lane_x + 10.0}] [expr {$lane_x + 12.0}]
spread_pins [concat [bus_bits scan_in 16 19] [bus_bits scan_out 16 19]] north M5 \
    [expr {$die_width - 130.0}] [expr {$die_width - 100.0}]

# ---- West and south: the lanes' other scan ports ----------------------------

# The router has no track over the lanes, and a lane's scan pins lie mid-way
# along its north and south edges. Each channel therefore takes, on the west
# edge, the scan inputs of the lane below it and the scan outputs of the lane
# above it, and YQ's outputs leave by the south edge below its pins. From
# the north edge these nets ran down the column and missed setup at the
# half-period budget by up to 394 ps.
for {set t 1} {$t < 4} {incr t} {
    set bottom [expr {[lindex $lane_y $t] + $lane_height + 1.0}]
    set top    [expr {[lindex $lane_y $t] + $lane_height + $channel - 1.0}]
    set above  [expr {$t - 1}]
    spread_pins [concat [bus_bits scan_in [expr {4 * $t}] [expr {4 * $t + 3}]] \
        [bus_bits scan_out [expr {4 * $above}] [expr {4 * $above + 3}]]] west M6 $bottom $top
}
spread_pins {scan_out[12]} south M5 [expr {$lane_x + 10.0}] [expr {$lane_x + 12.0}]
spread_pins [bus_bits scan_out 13 15] south M5 [expr {$lane_scan_x - 10.0}] [expr {$lane_scan_x + 10.0}]

hold_pins
