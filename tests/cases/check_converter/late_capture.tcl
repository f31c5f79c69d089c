# ==========================================================================
# late_capture.tcl
# Capture registers of lane XI clocked 150 ps late
# ==========================================================================

# Sourced by scripts/check_converter.tcl after the SDC. The capture
# registers of u_lane_xi take 150 ps of extra clock latency, as if their
# branch had been left five buffer stages deep in the tree. Hold at XI's
# converter ports must fail.

set late [get_pins -of_objects [get_cells u_lane_xi/u_write/write_data*] -filter is_register_clock==1]
if {[llength $late] != 128} {
    error "late_capture.tcl: [llength $late] capture register clock pins in u_lane_xi, 128 expected"
}
set_clock_latency 150 $late
