# ==========================================================================
# top_route_repair.tcl
# Repair on global routes, then a full global route again
# ==========================================================================

# The router treats the layer above a macro's top obstruction as blocked,
# so it finds no track on M7 over the lanes (their abstracts block M1 to
# M6) and takes the scan nets around them. The repairs' incremental routes
# then tried those nets straight over a lane and stopped on the overflow
# (GRT-0232). Routing once more with congestion allowed lets the repairs
# finish, and the full route after them must end without overflow.
global_route -allow_congestion -congestion_iterations 100
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper
source $::env(DSK_FLOW_SCRIPTS)/hold_mend.tcl
hold_mend $::env(HOLD_SLACK_MARGIN) 12 -global_routing
detailed_placement
check_placement -verbose

global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing

source $::env(DSK_FLOW_SCRIPTS)/top_slack_report.tcl
