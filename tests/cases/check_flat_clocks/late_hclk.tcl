# ==========================================================================
# late_hclk.tcl
# One hclk register made late
# ==========================================================================

# Sourced by scripts/check_flat_clocks.tcl after the SDC. The clock wire
# into the first hclk register in name order is given 150 ps at every
# corner, so the skew of hclk must fail at that pin. A check that left
# hclk out would pass.

set pins {}
foreach clock_pin [all_registers -clock hclk -clock_pins] {
    lappend pins [get_full_name $clock_pin]
}
set pins [lsort $pins]
if {![llength $pins]} {
    error "late_hclk.tcl: no register on hclk"
}
set pin [get_pins [lindex $pins 0]]
set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
    -filter "direction == output && is_hierarchical == 0"]
if {[llength $drivers] != 1} {
    error "late_hclk.tcl: [llength $drivers] drivers of [lindex $pins 0]"
}
foreach corner {slow fast} {
    set_assigned_delay -net -scene $corner -from $drivers -to $pin 150
}
