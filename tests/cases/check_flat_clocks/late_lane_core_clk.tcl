# ==========================================================================
# late_lane_core_clk.tcl
# One lane's core_clk entry made 120 ps late
# ==========================================================================

# Sourced by scripts/check_flat_clocks.tcl after the SDC. The top's wire
# into u_lane_yq/core_clk is given 120 ps at every corner, as if the lane
# had been placed far from its clock branch. Every core_clk sink in that
# lane moves by the same amount, so the skew of core_clk must fail.

set outer [get_nets -of_objects [get_pins u_lane_yq/core_clk]]
set inner [get_nets u_lane_yq/core_clk]
set drivers [concat \
    [get_pins -quiet -of_objects $outer -filter "direction == output && is_hierarchical == 0"] \
    [get_ports -quiet -of_objects $outer -filter "direction == input"]]
set loads [get_pins -quiet -of_objects $inner -filter "direction == input && is_hierarchical == 0"]
if {[llength $drivers] != 1 || ![llength $loads]} {
    error "late_lane_core_clk.tcl: [llength $drivers] drivers and [llength $loads] loads on u_lane_yq/core_clk"
}
foreach corner {slow fast} {
    set_assigned_delay -net -scene $corner -from $drivers -to $loads 120
}
