# ==========================================================================
# late_regfile_wclk.tcl
# One regfile write clock, reached only through an inverter, made late
# ==========================================================================

# Sourced by scripts/check_flat_clocks.tcl after the SDC. The wire into
# lane YQ's regfile write clock u_ram_a/u_regfile/wclk, which the lane
# clock reaches only through the falling-edge inverter, is given 100 ps
# at every corner. Its insertion from the falling edge then lies about
# 100 ps after that of the other lane_clk3 sinks, so the skew of
# lane_clk3 must fail at that pin. A check that left inverted sinks out
# would pass.

set pin [get_pins u_lane_yq/u_ram_a/u_regfile/wclk]
set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
    -filter "direction == output && is_hierarchical == 0"]
if {[llength $pin] != 1 || [llength $drivers] != 1} {
    error "late_regfile_wclk.tcl: [llength $drivers] drivers of u_lane_yq/u_ram_a/u_regfile/wclk"
}
foreach corner {slow fast} {
    set_assigned_delay -net -scene $corner -from $drivers -to $pin 100
}
