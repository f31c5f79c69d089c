# ==========================================================================
# lane_pins.tcl
# Lane pins by edge
# ==========================================================================

source $::env(DSK_FLOW_SCRIPTS)/pins.tcl

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die_width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set middle     [expr {$die_height / 2}]

# ---- West: converter side on M6, over the regfiles -------------------------

# Regfile A (samples 0 to 7) sits south, so the low half of the word enters
# south of the lane clock.
spread_pins [concat [bus_bits adc_data 0 63] lane_rst_n] west M6 1.0 [expr {$middle - 0.5}]
spread_pins lane_clk west M6 [expr {$middle - 0.5}] [expr {$middle + 0.5}]
spread_pins [concat adc_valid [bus_bits adc_data 64 127]] west M6 [expr {$middle + 0.5}] \
    [expr {$die_height - 1.0}]

# ---- East: core side -------------------------------------------------------

set south_half [concat [bus_bits out_data 0 63] out_valid [bus_bits lane_status 0 15] \
    core_rst_n wr_start [bus_bits rd_count 0 6] rd_run]
set north_half [concat [bus_bits delay_target 0 15] delay_load lane_enable \
    [bus_bits out_data 64 127]]
spread_pins $south_half east M6 1.0 [expr {$middle - 0.5}]
spread_pins core_clk east M6 [expr {$middle - 0.5}] [expr {$middle + 0.5}]
spread_pins $north_half east M6 [expr {$middle + 0.5}] [expr {$die_height - 1.0}]

# ---- North and south: scan -------------------------------------------------

# The lane clock's chain (0) runs through the write registers beside the
# regfiles, so its ports sit at the west end, just east of the regfiles;
# the core chains' ports sit mid-way.
spread_pins {scan_in[0]} north M5 10.0 12.0
spread_pins {scan_out[0]} south M5 10.0 12.0
spread_pins [concat [bus_bits scan_in 1 3] scan_en test_mode] north M5 \
    [expr {$die_width / 2 - 10}] [expr {$die_width / 2 + 10}]
spread_pins [bus_bits scan_out 1 3] south M5 [expr {$die_width / 2 - 10}] [expr {$die_width / 2 + 10}]

hold_pins
