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

define_corners slow fast
foreach {corner tag view} {slow SS slow fast FF fast} {
    foreach flavour {LVT RVT SLVT} {
        read_liberty -corner $corner $libs/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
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

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set fill_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        dict set fill_masters $master 1
    }
}

# ---- Repair ----------------------------------------------------------------

# The top frees the HB delay cells for hold; repair left alone took HB1xp67
# as the buffers of long wires, 146 ps each at SS (first trial of this
# round on T4: setup -184.4 ps). The wires of new nets are estimated from
# placement until they are routed.
remove_fillers
global_route -start_incremental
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
# The tap link's registers behind the input ports keep 15 ps, because flat
# timing read tap_last into u_tap/beat_marked 11.3 ps below the top's
# sign-off (T13e: +9.8 ps in sign-off, -1.5 ps flat at FF)
hold_mend 15 4 none 30 {u_tap/*}
# Every other endpoint keeps 5 ps (T14: a scan input of the output
# registers, g_out[3].u_out/out_data[53] SI, at -1.3 ps at FF after routing)
hold_mend 5 4 none 30 {*}
# Lane pins that hold_mend leaves for want of setup (T6e: the four lane
# clock chains' scan_in, -9.5 to -11.8 ps at FF with 25.6 ps of setup at SS)
source $::env(DSK_FLOW_SCRIPTS)/hold_window.tcl
hold_window 5 30 8

# ---- Legalize the changed cells --------------------------------------------

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# ---- Routing ---------------------------------------------------------------

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation] && \
            [lsearch -exact $changed $inst] < 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 244 "Top eco: [llength $changed] cells new or resized, [dict size $touched] nets routed again"
global_route -end_incremental
# A round with nothing to repair keeps the routed wires as they are: the
# detailed router would otherwise run its passes over the whole die.
if {[dict size $touched]} {
    detailed_route -verbose 1 -output_drc $out/eco_route_drc.rpt -drc_report_iter_step 1
    set handle [open $out/eco_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    if {$violations > 0 || ![design_is_routed]} {
        error "top eco: $violations routing violations remain, see $out/eco_route_drc.rpt"
    }
} else {
    utl::info FLW 245 "Top eco: nothing to repair, routing kept"
}

# ---- Fill ------------------------------------------------------------------

filler_placement [dict keys $fill_masters]
global_connect
check_placement -verbose
write_db $out/6_1_fill.odb
write_sdc $out/6_1_fill.sdc
