# ==========================================================================
# late_lane_clock.tcl
# Lane clock tree far later than the top's
# ==========================================================================

# Sourced by scripts/check_flat_timing.tcl after the SDC. Every register of
# lane u_lane_yq is clocked 300 ps after the top's registers, as if its
# tree had been built for another insertion delay. The hold checks of the
# paths from the top into the lane must fail.

set late [get_pins -of_objects [get_cells u_lane_yq/*] -filter is_register_clock==1]
if {![llength $late]} {
    error "late_lane_clock.tcl: no register clock pin in u_lane_yq"
}
set_clock_latency 300 $late
