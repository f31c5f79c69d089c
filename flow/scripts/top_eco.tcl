# ==========================================================================
# top_eco.tcl
# Repair round on the routed top
# ==========================================================================

# Run from the project's root with DSK_ECO_IN (the routed results),
# DSK_ECO_OUT (the eco variant's results), DSK_LANE_VIEWS and DSK_THREADS.
# It writes 6_1_fill.odb and .sdc there for the flow's final report and
# GDS, and fails unless the router ends with no violation.
#
# On extracted parasitics, T4's rd_count[1] net ran 236 um from the east
# column to lanes YI and YQ on their west edge and reached their pins with
# 337 ps against the 100 ps that the views allow, which also cost 6.4 ps of
# setup; scan_in[0] missed hold by 2.0 ps with 38 ps of setup left, under
# the flow's 40 ps guard for a BUFx2. Repair runs once more on the routed
# database, new and resized cells alone are legalized, and only the nets
# that they touch are routed again. With 20% of slew margin, T4e's new net
# to those pins was estimated under 56 ps at FF and routed at 81.7 ps, so
# slew is repaired with 40% to spare, as at the flow's global route.

set results $::env(DSK_ECO_IN)
set out     $::env(DSK_ECO_OUT)
set views   $::env(DSK_LANE_VIEWS)
set libs    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out
set_thread_count $::env(DSK_THREADS)

# ---- Libraries, database and parasitics ------------------------------------

source $::env(DSK_FLOW_SCRIPTS)/asap7_libs.tcl
define_corners slow fast
foreach {corner tag view} {slow SS slow fast FF fast} {
    dsk_read_cell_libs $tag $corner
    read_liberty -corner $corner $libs/fakeram7_128x64.lib
    read_liberty -corner $corner $views/dsk_lane_${view}.lib
}
read_db $results/6_final.odb
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
set ::env(DSK_SCAN_FREE) 1
set ::env(DSK_LANE_VIEWS) $views
read_sdc $::env(DSK_TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

source $::env(DSK_FLOW_SCRIPTS)/eco_route.tcl

# ---- Repair ----------------------------------------------------------------

# The top frees the HB delay cells for hold; repair left alone took HB1xp67
# as the buffers of long wires, 146 ps each at SS (first trial of this
# round on T4: setup -184.4 ps). The wires of new nets are estimated from
# placement until they are routed.
set state [eco_start]
set_dont_use [get_lib_cells */HB*]
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}
repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -setup_margin 5 -skip_gate_cloning
unset_dont_use [get_lib_cells */HB*]
# The new nets have no parasitics until they are routed, and the old ones
# keep their extracted values
source $::env(DSK_FLOW_SCRIPTS)/hold_mend.tcl
hold_mend 5 4 none 30
hold_mend [expr {5 + $::env(DSK_RAM_HOLD_MARGIN)}] 4 none 30 {u_estimator/u_*_ram/u_ram/*}
# The tap link's registers behind the input ports keep 25 ps. Their clock
# comes through the link's gate about 27 ps after the mean arrival that the
# port budgets count from (FF), so hold from tap_data is short there. Flat
# timing reads these ports about 10 ps below the top's sign-off, and
# sign-off read tap_data[43] at +8.4 ps where this round, with both corners
# loaded, had left it without a delay cell at a margin of 15 ps (T15e: -1.8
# ps flat at FF). Setup from tap_data has 85 ps or more at SS.
hold_mend 25 4 none 30 {u_tap/*}
# Every other endpoint keeps 5 ps (T14: a scan input of the output
# registers, g_out[3].u_out/out_data[53] SI, at -1.3 ps at FF after routing)
hold_mend 5 4 none 30 {*}
# Lane pins that hold_mend leaves for want of setup (T6e: the four lane
# clock chains' scan_in, -9.5 to -11.8 ps at FF with 25.6 ps of setup at SS)
source $::env(DSK_FLOW_SCRIPTS)/hold_window.tcl
hold_window 5 30 8

# ---- Legalize, route and fill ---------------------------------------------

eco_finish $state $out "Top eco"
