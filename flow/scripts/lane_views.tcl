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

set handle [open $views/dsk_lane_$corner.lib]
set liberty [read $handle]
close $handle

# ---- Derated input constraints ---------------------------------------------

# write_timing_model leaves out the SDC's derates: its setup and hold arcs
# are those of the nominal delays, with or without set_timing_derate. The
# lane's path from rd_count[1] to u_valid/read_ok needs 304.0 ps of setup
# at SS with its derates, where the arc read 265.2 ps, so the top's own
# runs saw 38.7 ps more slack there than flat timing. Each input's setup
# and hold arc is moved by the change in its worst path between the
# derated and the nominal analysis, edge by edge. The inputs keep the SDC's
# delays, which count from a register's clock, so the change in that
# arrival is taken out again, and common clock paths are not credited:
# the top launches these paths from outside the lane. The top derates the
# lane's clock-to-output arcs as cell delays itself.

# Constraint values of the model's input pins: pin, related clock pin,
# type and edge
set keys {}
set pin {}
foreach line [split $liberty "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
        set group_related $related
    } elseif {[regexp {timing_type : (\w+);} $line -> group_type]} {
    } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]
              && $group_type in {setup_rising hold_rising}} {
        lappend keys [list $pin $group_related $group_type $edge]
    }
}

# Each constraint as its worst path gives it, up to a constant: for setup
# the data path less its required time, for hold the required time less
# the data path. A value whose paths the SDC does not time (the hold of a
# reset into the other clock, which the SDC leaves untimed between the
# clocks) keeps its nominal value and is listed.
proc view_constraints {keys derated} {
    if {!$derated} {
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
        set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeregfile_64x64]
        set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeregfile_64x64]
    }
    set ::sta_crpr_enabled 0
    set constraints {}
    foreach key $keys {
        lassign $key name related type edge
        set kind [dict get {setup_rising max hold_rising min} $type]
        set paths [find_timing_paths -${edge}_from [get_ports $name] -to [get_clocks $related] \
                       -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set input [get_property [lindex [get_property $path points] 0] arrival]
        dict set constraints $key [expr {$kind eq "max" ? -$slack - $input : $input - $slack}]
    }
    set ::sta_crpr_enabled 1
    return $constraints
}

set derated [view_constraints $keys 1]
set nominal [view_constraints $keys 0]

# The nominal values move by what the derates add
set lines {}
set pin {}
set moved 0
set kept {}
set largest 0.0
set largest_at none
foreach line [split $liberty "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
        set group_related $related
    } elseif {[regexp {timing_type : (\w+);} $line -> group_type]} {
    } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> group_edge]} {
    } elseif {[regexp {^(\s*values\(")([-0-9.e]+)("\);.*)$} $line -> head value tail]
              && $group_type in {setup_rising hold_rising}} {
        set key [list $pin $group_related $group_type $group_edge]
        if {[dict exists $derated $key] != [dict exists $nominal $key]} {
            error "lane views: $key is timed in only one of the two analyses"
        }
        if {[dict exists $derated $key]} {
            set shift [expr {[dict get $derated $key] - [dict get $nominal $key]}]
            set line [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
            if {$shift > $largest} {
                set largest $shift
                set largest_at $key
            }
            incr moved
        } else {
            lappend kept $key
        }
    }
    lappend lines $line
}
set liberty [join $lines "\n"]
if {$moved + [llength $kept] != [llength $keys]} {
    error "lane views: [llength $keys] constraint values, $moved moved and [llength $kept] kept"
}
puts [format "Derated input constraints: %d of %d values moved, at most %.1f ps (%s)" \
          $moved [llength $keys] $largest $largest_at]
foreach key $kept {
    puts "Derated input constraints: no timed path, kept nominal: $key"
}

# Each data input declares the edge it was written at, which the top's
# repair and sign-off then hold it to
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
