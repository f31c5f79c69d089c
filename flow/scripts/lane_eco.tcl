# ==========================================================================
# lane_eco.tcl
# Slew repair on the routed lane
# ==========================================================================

# Run as: openroad -exit -no_init flow/scripts/lane_eco.tcl, from the
# project's root, with DSK_ECO_IN (the routed results), DSK_ECO_OUT (a new
# flow variant's results) and DSK_THREADS set. It writes 6_1_fill.odb and
# .sdc there, for the flow's final report and GDS.
#
# Sign-off found one placement buffer (BUFx10 on 88 loads in u_window)
# whose net has 0.34 ns of slew at SS and 0.365 at FF with extracted
# parasitics, against 0.32. The flow last repaired slew on global routes,
# so the repair runs again here on the extracted parasitics, and only the
# nets that it changes are routed again.

set in      $::env(DSK_ECO_IN)
set out     $::env(DSK_ECO_OUT)
set libs    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(DSK_THREADS)
file mkdir $out

# ---- Libraries, database and parasitics ------------------------------------

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach flavour {LVT RVT SLVT} {
        read_liberty -corner $corner $libs/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $libs/fakeregfile_64x64.lib
}
read_db $in/6_final.odb
read_sdc $in/6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $in/6_final.spef
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---- Repair ----------------------------------------------------------------

set fill_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        dict set fill_masters $master 1
    }
}
remove_fillers

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5 -verbose

# Only new and resized cells may move
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "\[INFO FLW-0230\] [llength $changed] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# ---- Routing ---------------------------------------------------------------

set touched {}
foreach inst $changed {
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
puts "\[INFO FLW-0231\] [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -verbose 1 -output_drc $out/eco_route_drc.rpt

# ---- Fill ------------------------------------------------------------------

filler_placement [dict keys $fill_masters]
global_connect
check_placement -verbose

write_db $out/6_1_fill.odb
write_sdc $out/6_1_fill.sdc
