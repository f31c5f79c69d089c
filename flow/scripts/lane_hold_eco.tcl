# ==========================================================================
# lane_hold_eco.tcl
# Hold round on the routed lane, on its extracted parasitics
# ==========================================================================

# Run from the project's root with DSK_ECO_IN (the flow's routed results),
# DSK_ECO_OUT (the variant hold's results), DSK_HOLD_MARGIN (ps),
# DSK_THREADS and DSK_FLOW_SCRIPTS. It writes 6_1_fill.odb and .sdc there
# for the flow's final report and GDS, and fails unless the router ends
# with no violation.
#
# Global routing's estimate of a long clock wire is short of what the
# router lays: in run R15 a farrow_clk[0] leaf 120 um from its parent
# reached u_window/read_mu[4] 13 ps later than estimated, and the scan
# link into its SI pin, repaired to 15 ps at global route, kept 1.9 ps at
# FF in sign-off and -0.2 ps on lane YI in flat timing of the top. Flat
# timing reads a lane's inner hold a few ps worse than the lane alone, so
# every register-to-register endpoint under the margin at FF gets delay
# cells here. The ports' hold is the top's (its converter and lane-pin
# paths), and is left alone.
#
# Hold is judged in a session of its own with the fast corner alone
# (lane_hold_list.tcl): with the slow corner loaded as well, R15's routed
# lane read 109 endpoints under 10 ps where sign-off has three. This
# session loads both corners for the setup guard at the slow one.

set results $::env(DSK_ECO_IN)
set out     $::env(DSK_ECO_OUT)
set margin  $::env(DSK_HOLD_MARGIN)
set libs    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out
set_thread_count $::env(DSK_THREADS)

# ---- Endpoints under the margin at FF --------------------------------------

set list $out/hold_list.txt
set ::env(DSK_HOLD_DB)     $results/6_final.odb
set ::env(DSK_HOLD_SPEF)   $results/6_final.spef
set ::env(DSK_HOLD_SDC)    constraints/dsk_lane_func.sdc
set ::env(DSK_HOLD_LIST)   $list
exec openroad -exit -no_init $::env(DSK_FLOW_SCRIPTS)/lane_hold_list.tcl > $out/hold_list_before.log 2>@1
set handle [open $out/hold_list_before.log]
set log [read $handle]
close $handle
if {![regexp -line {^Lane hold list: .*$} $log summary]} {
    error "lane hold eco: the hold list did not finish, see $out/hold_list_before.log"
}
utl::info FLW 250 "Before the round: [string range $summary 16 end]"
set handle [open $list]
set endpoints [split [string trim [read $handle]] "\n"]
close $handle

# ---- Libraries, database and parasitics ------------------------------------

source $::env(DSK_FLOW_SCRIPTS)/asap7_libs.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    dsk_read_cell_libs $tag $corner
    read_liberty -corner $corner $libs/fakeregfile_64x64.lib
}
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(DSK_FLOW_SCRIPTS)/eco_route.tcl

# ---- Delay cells -----------------------------------------------------------

# An RVT BUFx2 gives 11 to 12 ps at FF on a short wire (R15's hold paths),
# counted here as 10, and costs about 28 ps of setup at SS. An endpoint
# takes the cells its slack asks for if its setup at the slow corner keeps
# 40 ps beyond them; else it is listed and left.
set state [eco_start]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set added 0
set left  {}
foreach line $endpoints {
    if {$line eq ""} {
        continue
    }
    lassign $line name slack
    set pin   [get_pins $name]
    set cells [expr {int(ceil(($margin - $slack) / 10.0))}]
    set setup [get_property $pin slack_max]
    if {$setup < 40 + 28 * $cells} {
        lappend left [format "%s (hold %.1f ps, setup %.1f ps)" $name $slack $setup]
        continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {[$box xMin] / double($dbu) - 1.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set cell 0} {$cell < $cells} {incr cell} {
        # insert_buffer appends a number to both names
        insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $name \
            -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
            -buffer_name hold_route -net_name hold_route_net
        incr added
    }
    utl::info FLW 251 [format "%s: hold %.1f ps at FF, %d delay cells" $name $slack $cells]
}
foreach entry $left {
    utl::warn FLW 252 "Left for want of setup: $entry"
}
utl::info FLW 253 "Lane hold eco: $added delay cells at [expr {[llength $endpoints] - [llength $left]}] endpoints,\
 [llength $left] left"

# ---- Legalize, route and fill ----------------------------------------------

eco_finish $state $out "Lane hold eco"
