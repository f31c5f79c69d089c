# ==========================================================================
# dsk_lane_func.sdc
# Lane partition constraints in functional mode
# ==========================================================================

set period      889
set half_period [expr {$period / 2.0}]

# ---- Clocks ----------------------------------------------------------------

create_clock -name core_clk -period $period [get_ports core_clk]

# The regfiles write on the fall of the lane clock, whose duty cycle may lie
# anywhere from 45% to 55%, so both ends are timed. The waveform gives the
# shortest high phase to the checks that read the early fall (setup into
# the regfiles, high pulse width). A late source latency on the fall alone
# gives the shortest low phase to those that read the late fall (hold into
# the regfiles, low pulse width, setup from the fall).
set lane_phase [expr {0.45 * $period}]
create_clock -name lane_clk -period $period -waveform [list 0 $lane_phase] [get_ports lane_clk]
set_clock_latency -source -fall -early 0 [get_clocks lane_clk]
set_clock_latency -source -fall -late [expr {$period - 2 * $lane_phase}] [get_clocks lane_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ---- Mode ------------------------------------------------------------------

# The flow reads this file with DSK_SCAN_FREE set and leaves both controls
# free, so that shift paths get hold repair too.
if {[info exists ::env(DSK_SCAN_FREE)]} {
    # Both settle long before a shift at 10 ns, so the flow does not hold
    # them to the functional period
    set_false_path -setup -from [get_ports {scan_en test_mode}]

    # Slew on long select nets: a BUFx10 on 44 loads over 72 um read 0.25 ns
    # at global route and 0.35 ns once extracted (run R4). The flow splits
    # every net above 32 loads and repairs to 250 ps, so that routing keeps
    # margin to the 320 ps limit.
    set_max_fanout 32 [current_design]
    set_max_transition 250 [current_design]
} else {
    # Functional mode: scan shift and the reset bypass are off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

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

# ---- Port budgets ----------------------------------------------------------

# The lane's budgets count from the mean clock arrival at its own registers
# and follow from the top's budgets and wiring (SS, 5% derate, ps).
#
#   West inputs. The top allows 400 after the mean arrival of lane_clk<t>
#   at the capture registers, which lie in the lane. The word then passes
#   the top's port buffer (BUFx4, 48) and the wire across the west column
#   (about 5), while lane_clk passes an equal buffer, which cancels. So
#   400 + 48 + 5 = 453, taken as 460. The earliest word may come with the
#   edge, so the minimum is 0.
#
#   East inputs. Top registers at the lane's east edge drive them, on a
#   tree balanced to the lane's mean arrival: SDFHx1 clock to QN (60), one
#   repeater (48), up to 30 um of wire (20) and 30 of tree mismatch make
#   158. 250 is given, so the top keeps 92 of margin.
#
#   East outputs. The top's first output stage takes them: wire and one
#   repeater (70), SDFHx1 setup (28) and 30 of tree mismatch make 128.
#   250 is given as for the inputs.
set west_max     460
set east_in_max  250
set east_out_max 250

# ---- Converter side (lane_clk) ---------------------------------------------

set west_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$lane_edge -max $west_max $west_inputs
set_input_delay {*}$lane_edge -min 0 $west_inputs

# ---- Core side (core_clk) --------------------------------------------------

set east_inputs [get_ports {core_rst_n wr_start rd_count[*] rd_run delay_target[*] delay_load lane_enable}]
set_input_delay {*}$core_edge -max $east_in_max $east_inputs
set_input_delay {*}$core_edge -min 0 $east_inputs

set east_outputs [get_ports {out_data[*] out_valid lane_status[*]}]
set_output_delay {*}$core_edge -max $east_out_max $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs

# ---- Scan ------------------------------------------------------------------

set_input_delay {*}$lane_edge -max $half_period [get_ports {scan_in[0]}]
set_input_delay {*}$lane_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$lane_edge -max $half_period [get_ports {scan_out[0]}]
set_output_delay {*}$lane_edge -min 0 [get_ports {scan_out[0]}]

set core_chains_in  [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set core_chains_out [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_edge -max $half_period $core_chains_in
set_input_delay {*}$core_edge -min 0 $core_chains_in
set_output_delay {*}$core_edge -max $half_period $core_chains_out
set_output_delay {*}$core_edge -min 0 $core_chains_out

# scan_en and test_mode reach every domain but count from core_clk alone.
# Other clocks would bring launch times that the crossing bounds then reject.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max $half_period $scan_controls
set_input_delay {*}$core_edge -min 0 $scan_controls

# ---- Lane reset ------------------------------------------------------------

# lane_rst_n is asynchronous: it resets the write side and the read side
# through a dsk_reset_sync on each clock. Its delay counts from the lane
# clock's edge and is bounded alone.
set_input_delay {*}$lane_edge 0 [get_ports lane_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports lane_rst_n]
# No hold check on the asynchronous reset, its synchronizers take any edge
set_false_path -hold -from [get_ports lane_rst_n]

# ---- Clock crossings -------------------------------------------------------

# Gray write pointer and seen flag into dsk_sync on core_clk, and the valid
# marks, which are read the start depth after they are written. The bound
# keeps the pointer bits within one period of each other.
set_max_delay 800 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning, the synchronizer resolves it
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]

# Gray read count and the core reset into the lane clock domain, bounded
# for the same reason.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
# Hold between asynchronous clocks has no meaning, the synchronizer resolves it
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
