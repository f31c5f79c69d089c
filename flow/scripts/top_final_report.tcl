# ==========================================================================
# top_final_report.tcl
# Final slack and clocks by corner from the extracted top
# ==========================================================================

# The flow reads the SPEF once for both corners. Each corner reads it here
# on its own, as sign-off does.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::dsk_slack_report $::env(REPORTS_DIR)/6_corners.txt
source $::env(DSK_FLOW_SCRIPTS)/top_slack_report.tcl

set ::dsk_clock_report $::env(REPORTS_DIR)/6_clock_tree.txt
source $::env(DSK_FLOW_SCRIPTS)/top_clock_report.tcl
