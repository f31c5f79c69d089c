# ==========================================================================
# dsk_top_shift.sdc
# Aligner top constraints in scan shift mode
# ==========================================================================

set period      10000
set half_period [expr {$period / 2.0}]

# ---- Clocks ----------------------------------------------------------------

create_clock -name core_clk -period $period [get_ports core_clk]
for {set t 0} {$t < 4} {incr t} {
    create_clock -name lane_clk$t -period $period [get_ports lane_clk$t]
}
create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk lane_clk*}]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

# ---- Mode ------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input and every reset
# synchronizer is bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# ---- Lane clock ports ------------------------------------------------------

for {set t 0} {$t < 4} {incr t} {
    set lane_edge($t) [at_mean_arrival lane_clk$t]
    set lane_inputs [get_ports "adc${t}_data\[*\] adc${t}_valid scan_in\[[expr {4 * $t}]\]"]
    set_input_delay {*}$lane_edge($t) -max $half_period $lane_inputs
    set_input_delay {*}$lane_edge($t) -min 0 $lane_inputs
    set lane_output [get_ports "scan_out\[[expr {4 * $t}]\]"]
    set_output_delay {*}$lane_edge($t) -max $half_period $lane_output
    set_output_delay {*}$lane_edge($t) -min 0 $lane_output
}

# ---- Core clock ports ------------------------------------------------------

set core_inputs [get_ports {core_rst_n tap_data[*] tap_valid tap_last}]
set core_outputs [get_ports {out_data[*] out_valid[*] tap_ready}]
for {set chain 0} {$chain < 20} {incr chain} {
    if {($chain < 16 && $chain % 4 != 0) || $chain == 16 || $chain == 17 || $chain == 19} {
        set core_inputs [concat $core_inputs [get_ports "scan_in\[$chain\]"]]
        set core_outputs [concat $core_outputs [get_ports "scan_out\[$chain\]"]]
    }
}
set_input_delay {*}$core_edge -max $half_period $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $half_period $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# ---- AHB clock ports -------------------------------------------------------

set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[18]}]
set_input_delay {*}$hclk_edge -max $half_period $ahb_inputs
set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp scan_out[18]}]
set_output_delay {*}$hclk_edge -max $half_period $ahb_outputs
set_output_delay {*}$hclk_edge -min 0 $ahb_outputs

# ---- Scan controls ---------------------------------------------------------

set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max $half_period $scan_controls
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

# Paths from hclk to core_clk end in dsk_sync or in held shadows. The bound
# is the one of functional mode.
set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning, the handshake resolves it
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Paths from core_clk to hclk, bounded alike
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Hold between asynchronous clocks has no meaning, the handshake resolves it
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
