# ==========================================================================
# top_outline.tcl
# Top outline around the lane stack
# ==========================================================================

source $::env(DSK_FLOW_SCRIPTS)/top_geometry.tcl

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

puts [format "Top outline: lane %.3f x %.3f um, die %.3f x %.3f um" \
    $lane_width $lane_height $die_width $die_height]
