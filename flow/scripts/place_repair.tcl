# ==========================================================================
# place_repair.tcl
# Setup repair at SS after detailed placement
# ==========================================================================

# Hold waits for the clock tree. Setup is repaired here against the slow
# corner, which binds for every path, and the placement is legalized again.
# The 15 ps margin covers what legalization takes back.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 15 -max_utilization 80
detailed_placement
optimize_mirroring
utl::info FLW 200 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
global_connect

source $::env(DSK_FLOW_SCRIPTS)/timing_classes.tcl
