# ==========================================================================
# dsk_lane_shift.sdc
# Lane partition constraints in scan shift mode
# ==========================================================================

set period      10000
set half_period [expr {$period / 2.0}]

# ---- Clocks ----------------------------------------------------------------

create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name lane_clk -period $period [get_ports lane_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ---- Mode ------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input and every reset
# synchronizer is bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ---- Derates ---------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The regfile has a typical view only, so it carries twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# ---- Port environment ------------------------------------------------------

# The lane's timing views are written without the driver, which
# write_timing_model would count into every arc.
if {![info exists ::env(DSK_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set lane_edge [at_mean_arrival lane_clk]
set core_edge [at_mean_arrival core_clk]

# ---- Lane clock ports ------------------------------------------------------

set lane_inputs [get_ports {adc_data[*] adc_valid scan_in[0]}]
set_input_delay {*}$lane_edge -max $half_period $lane_inputs
set_input_delay {*}$lane_edge -min 0 $lane_inputs
set_output_delay {*}$lane_edge -max $half_period [get_ports {scan_out[0]}]
set_output_delay {*}$lane_edge -min 0 [get_ports {scan_out[0]}]

# ---- Core clock ports ------------------------------------------------------

set core_inputs [get_ports {rd_count[*] rd_run delay_target[*] delay_load lane_enable scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_edge -max $half_period $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs

# The core reset and the start event go straight into lane_clk
# synchronizers under the 800 ps crossing bound, so they keep their
# functional budget. The top drives both from registers in either mode.
set core_crossing_inputs [get_ports {core_rst_n wr_start}]
set_input_delay {*}$core_edge -max 250 $core_crossing_inputs
set_input_delay {*}$core_edge -min 0 $core_crossing_inputs

set core_outputs [get_ports {out_data[*] out_valid lane_status[*] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_edge -max $half_period $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# ---- Scan controls ---------------------------------------------------------

set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max $half_period $scan_controls
set_input_delay {*}$core_edge -min 0 $scan_controls

# ---- Lane reset ------------------------------------------------------------

# lane_rst_n is asynchronous: it resets the write side through dsk_reset_sync
# and reaches the read side through dsk_sync. Its delay counts from the lane
# clock's edge and is bounded alone.
set_input_delay {*}$lane_edge 0 [get_ports lane_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports lane_rst_n]
# No hold check on the asynchronous reset, its synchronizers take any edge
set_false_path -hold -from [get_ports lane_rst_n]

# ---- Clock crossings -------------------------------------------------------

# Paths from lane_clk to core_clk end in dsk_sync. The bound is the one of
# functional mode.
set_max_delay 800 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning, the synchronizer resolves it
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]

# Paths from core_clk to lane_clk end in dsk_sync or dsk_reset_sync
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
# Hold between asynchronous clocks has no meaning, the synchronizer resolves it
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
