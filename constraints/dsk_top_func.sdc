# ==========================================================================
# dsk_top_func.sdc
# Aligner top constraints in functional mode
# ==========================================================================

set period      889
set hclk_period 4000

# ---- Clocks ----------------------------------------------------------------

create_clock -name core_clk -period $period [get_ports core_clk]
for {set t 0} {$t < 4} {incr t} {
    create_clock -name lane_clk$t -period $period [get_ports lane_clk$t]
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk lane_clk*}]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

# ---- Mode ------------------------------------------------------------------

# The flow reads this file with DSK_SCAN_FREE set and leaves both controls
# free, so that shift paths get hold repair too.
if {[info exists ::env(DSK_SCAN_FREE)]} {
    # Both settle long before a shift at 10 ns, so the flow does not hold
    # them to the functional period
    set_false_path -setup -from [get_ports {scan_en test_mode}]
} else {
    # Functional mode: scan shift and the reset bypass are off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ---- Derates ---------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The RAM has a typical view only, so it carries twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# ---- Port environment ------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set hclk_edge [at_mean_arrival hclk]

# ---- Converter side (lane_clk0 to lane_clk3) -------------------------------

# The converter words and the lane clock chains' scan inputs are captured
# inside the lanes. Where the lanes are read as timing views, no register
# of lane_clk<t> is visible here and the mean arrival falls back to the
# clock's edge at the port, which would give setup the lane's whole
# insertion delay for free. Their setup budget then counts from the lane's
# clock pin plus the late arrival, inside the lane, of the register that
# the lane's own budgets count from, which its views report.
#
# Hold counts from the edge at the port. OpenSTA keeps one reference pin
# for both limits of a port's delay, so the minimum takes back the clock's
# early arrival at the lane's pin (hold/shift/FF read -3.3 ps while func,
# which started 17 ps late, read +13.8 ps, T3).
set lane_names {u_lane_xi u_lane_xq u_lane_yi u_lane_yq}
set lane_views [expr {[info exists ::env(DSK_LANE_VIEWS)] ? $::env(DSK_LANE_VIEWS) : "build/dsk_lane/views"}]
set view_corner [dict get {SS slow TT typical FF fast} \
    [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "SS"}]]
# The views' libraries are dsk_lane_CORNER; early sign-off reads the lane
# as a black box, whose budgets then count from the edge alone
set lane_timing_views [llength [get_lib_cells -quiet dsk_lane_*/dsk_lane]]

# Early arrival of a clock's rise at a lane's clock pin, least over the
# corners loaded (ps); zero before the tree
proc lane_pin_arrival {pin clock} {
    set vertex [lindex [[sta::get_pin_error pin $pin] vertices] 0]
    set arrivals [::clock_arrival::edges $vertex rise min]
    set times {}
    dict for {key time} $arrivals {
        if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} { lappend times $time }
    }
    if {![llength $times]} { return 0.0 }
    return [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
}
for {set t 0} {$t < 4} {incr t} {
    set lane_edge($t) [at_mean_arrival lane_clk$t]
    set converter [get_ports "adc${t}_data\[*\] adc${t}_valid"]
    set chain_input [get_ports "scan_in\[[expr {4 * $t}]\]"]
    if {!$lane_timing_views} {
        set_input_delay {*}$lane_edge($t) -max 400 $converter
        set_input_delay {*}$lane_edge($t) -max [expr {$period / 2.0}] $chain_input
        set_input_delay {*}$lane_edge($t) -min 0 [concat $converter $chain_input]
    } else {
        source $lane_views/dsk_lane_${view_corner}_clocks.tcl
        set lane_pin [get_pins [lindex $lane_names $t]/lane_clk]
        set reference $dsk_lane_reference_arrival(lane_clk)
        set pin_latency [lane_pin_arrival $lane_pin lane_clk$t]
        foreach {ports limit} [list $converter 400 $chain_input [expr {$period / 2.0}]] {
            set_input_delay -clock lane_clk$t -reference_pin $lane_pin \
                -max [expr {$limit + $reference}] $ports
            set_input_delay -clock lane_clk$t -reference_pin $lane_pin \
                -min [expr {-$pin_latency}] -add_delay $ports
        }
    }
}

# ---- Core side (core_clk) --------------------------------------------------

set outputs [get_ports {out_data[*] out_valid[*]}]
set_output_delay {*}$core_edge -max 355 $outputs
set_output_delay {*}$core_edge -min 0 $outputs

set tap_inputs [get_ports {tap_data[*] tap_valid tap_last}]
set_input_delay {*}$core_edge -max 490 $tap_inputs
set_input_delay {*}$core_edge -min 0 $tap_inputs
set_output_delay {*}$core_edge -max 490 [get_ports tap_ready]
set_output_delay {*}$core_edge -min 0 [get_ports tap_ready]

set_input_delay {*}$core_edge -max [expr {$period / 2.0}] [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]

# ---- AHB (hclk) ------------------------------------------------------------

set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$hclk_edge -max 2000 $ahb_inputs
set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$hclk_edge -max 2000 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0 $ahb_outputs

# ---- Scan ------------------------------------------------------------------

# Chain 4t is lane t's lane clock chain, 18 the hclk chain, the rest core_clk
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain < 16 && $chain % 4 == 0} {
        set edge $lane_edge([expr {$chain / 4}])
        set half [expr {$period / 2.0}]
    } elseif {$chain == 18} {
        set edge $hclk_edge
        set half [expr {$hclk_period / 2.0}]
    } else {
        set edge $core_edge
        set half [expr {$period / 2.0}]
    }
    if {$chain >= 16 || $chain % 4 != 0} {
        set_input_delay {*}$edge -max $half [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
    }
    set_output_delay {*}$edge -max $half [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
}

# scan_en and test_mode reach every domain but count from core_clk alone.
# Other clocks would bring launch times that the crossing bounds then reject.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max [expr {$period / 2.0}] $scan_controls
set_input_delay {*}$core_edge -min 0 $scan_controls

# ---- Lane resets -----------------------------------------------------------

# lane_rst_n0 to lane_rst_n3 are asynchronous and go straight to the lanes'
# synchronizers. Their delay counts from their lane clock's edge and is
# bounded alone.
for {set t 0} {$t < 4} {incr t} {
    set_input_delay {*}$lane_edge($t) 0 [get_ports lane_rst_n$t]
}
set_max_delay 800 -ignore_clock_latency -from [get_ports lane_rst_n*]
# No hold check on the asynchronous resets, their synchronizers take any edge
set_false_path -hold -from [get_ports lane_rst_n*]

# ---- Clock crossings -------------------------------------------------------

# Settings shadows and their toggle from hclk into core_clk: the toggle
# passes dsk_sync and the shadows are held while it crosses.
set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning, the handshake resolves it
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Status copies and the acknowledge toggle from core_clk into hclk, held
# and synchronized in the same way.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Hold between asynchronous clocks has no meaning, the handshake resolves it
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
