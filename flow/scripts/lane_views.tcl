# ==========================================================================
# lane_views.tcl
# Lane abstract and timing view of one corner
# ==========================================================================

# One corner per session: with several corners loaded, every view gets the
# slow corner's clock to output. The SDC is read without its port driver,
# which write_timing_model would count into every arc.

set corner  $::env(DSK_VIEW_CORNER)
set results $::env(DSK_RESULTS)
set views   $::env(DSK_VIEWS_DIR)
set libs    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag     [dict get {slow SS typical TT fast FF} $corner]

foreach flavour {LVT RVT SLVT} {
    read_liberty $libs/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
read_liberty $libs/fakeregfile_64x64.lib
# An early view for trial top runs may come from the clock tree stage, with
# parasitics estimated from placement; the hand-off views are the routed
# lane's with its extracted parasitics.
set stage [expr {[info exists ::env(DSK_VIEW_STAGE)] ? $::env(DSK_VIEW_STAGE) : "6_final"}]
read_db $results/$stage.odb

# The port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
set ::env(DSK_VIEWS) 1
read_sdc constraints/dsk_lane_func.sdc
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
    read_spef $results/6_final.spef
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

write_timing_model -library_name dsk_lane_$corner -cell_name dsk_lane $views/dsk_lane_$corner.lib
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/dsk_lane.lef
}
