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

# The arcs are scalars at one input edge. Setup arcs take the slowest edge
# that a data pin accepts (its max_transition below), hold arcs an ideal
# one. From an ideal edge alone, the view gave rd_count's setup 25 ps short
# of flat timing at a pin that the top drove with 76 ps. The clock pins get
# the edge of the top's clock buffers, which moved the lane clock's mean
# arrival by 20 ps against an ideal edge.
set pin_transition   [dict get {slow 100 typical 85 fast 70} $corner]
set clock_transition [dict get {slow 20 typical 15 fast 12} $corner]
set clock_inputs [get_ports {core_clk lane_clk}]
set data_inputs  [delete_from_list [all_inputs] $clock_inputs]
set_input_transition -max $pin_transition $data_inputs
set_input_transition -min 0 $data_inputs
set_input_transition $clock_transition $clock_inputs

# The top cannot see the lane's registers. Its converter budget counts
# from the register that the lane's own budgets count from, as flat timing
# does, and reads that register's late clock arrival here.
set means [open $views/dsk_lane_${corner}_clocks.tcl w]
puts $means "# Late clock arrival at the lane's reference registers from its clock pins, $corner corner (ps)"
foreach clock {core_clk lane_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    puts $means [format "set dsk_lane_reference_arrival(%s) %.1f  ;# %s, mean %.1f" $clock \
        [get_property $reference arrival_max_rise] [get_full_name $reference] [mean_clock_arrival $clock]]
}
close $means

write_timing_model -library_name dsk_lane_$corner -cell_name dsk_lane $views/dsk_lane_$corner.lib

# Each data input declares the edge it was written at, which the top's
# repair and sign-off then hold it to
set handle [open $views/dsk_lane_$corner.lib]
set liberty [read $handle]
close $handle
set limited 0
foreach port $data_inputs {
    set port [get_full_name $port]
    set header "    pin(\"$port\") \{\n      direction : input;\n"
    set at [string first $header $liberty]
    if {$at < 0} {
        error "lane views: no input pin $port in the timing model"
    }
    set at [expr {$at + [string length $header]}]
    set liberty "[string range $liberty 0 [expr {$at - 1}]]      max_transition : $pin_transition;\n[string range $liberty $at end]"
    incr limited
}
set handle [open $views/dsk_lane_$corner.lib w]
puts -nonewline $handle $liberty
close $handle
puts "Input transition limit of $pin_transition ps on $limited data pins"
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/dsk_lane.lef
}
