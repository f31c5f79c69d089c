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

# T4 left rd_count[1] to lanes YI and YQ at 270 ps on these routes and
# 337 ps extracted, against the 100 ps (SS) and 70 ps (FF) that the lane
# views allow at a data pin: the repairs after repair_design changed the
# net, and nothing mended its slew again. A lane pin's net is wire-bound,
# so its slew is nearly the same at both corners, and detailed routing
# made it up to a quarter slower than global routing did. Slew and load
# are repaired here with 40% to spare (60 ps at a lane pin at FF, 192 ps
# at a cell), before and again after the timing repairs. The HB delay
# cells, which the top frees for hold, are barred from those repairs: as
# wire buffers they cost 146 ps each at SS (T4e's first trial).
proc route_repair_design {} {
    set_dont_use [get_lib_cells */HB*]
    repair_design -verbose -slew_margin 40 -cap_margin $::env(CAP_MARGIN)
    unset_dont_use [get_lib_cells */HB*]
}

route_repair_design
set_dont_use [get_lib_cells */HB*]
repair_timing_helper -setup -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold
source $::env(DSK_FLOW_SCRIPTS)/hold_mend.tcl
hold_mend $::env(HOLD_SLACK_MARGIN) 12 -global_routing
# The estimator's RAMs have a typical view only, so their FF hold is an
# estimate. Their pins keep the specification's extra margin on top of
# the flow's.
hold_mend [expr {$::env(HOLD_SLACK_MARGIN) + $::env(DSK_RAM_HOLD_MARGIN)}] 6 -global_routing 40 \
    {u_estimator/u_*_ram/u_ram/*}
route_repair_design
detailed_placement
check_placement -verbose

global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing

# Slew and load against the Liberty limits at both corners on the final
# global routes; the lane pins' limits are the views'
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt_slew.txt
report_check_types -max_slew -max_capacitance -violators

source $::env(DSK_FLOW_SCRIPTS)/top_slack_report.tcl
