# ==========================================================================
# lane_slew_split.tcl
# Slew repair on the routed lane by splitting the nets over the limit
# ==========================================================================

# Run from the project's root with DSK_ECO_IN (the routed results), DSK_ECO_OUT
# (a new flow variant's results) and DSK_THREADS. It writes 6_1_fill.odb and
# .sdc there, for the flow's final report and GDS, and fails unless the
# router ends with no violation.
#
# A few placement buffers drive long select nets (sub_mu[5] in u_horner_2:
# a BUFx10 on 44 loads over 72 um) that the flow's repair judged on global
# routes and that end up to 9% over 0.32 ns once extracted, worst at FF.
# Its SLVT twin took off only 1.5 ps, since the wire sets the slew. Each
# such net is split: a second buffer of the same kind, at the centre of the
# loads farther from the driver, takes those loads. Only the new buffer may
# move, and only the nets it touches are routed again.

set results $::env(DSK_ECO_IN)
set out     $::env(DSK_ECO_OUT)
set libs    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set reports $out
file mkdir $out
set_thread_count $::env(DSK_THREADS)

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
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}

# ---- Violations ------------------------------------------------------------

proc slew_violators {file} {
    report_check_types -max_slew -violators > $file
    set pins {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            dict set pins $pin 1
        }
    }
    close $handle
    return [dict keys $pins]
}

proc pin_driver {name} {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
        if {[get_property $pin direction] eq "output"} {
            return [get_property $pin full_name]
        }
    }
    return ""
}

# ---- Split -----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set before [slew_violators $reports/slew_before.rpt]
set nets {}
foreach pin $before {
    set driver [pin_driver $pin]
    if {$driver ne ""} {
        dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] $driver
    }
}

if {![dict size $nets]} {
    utl::info FLW 222 "Slew split: no pin over the limit, the database is kept"
    write_db $out/6_1_fill.odb
    write_sdc $out/6_1_fill.sdc
    exit 0
}

set fill_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        dict set fill_masters $master 1
    }
}
set old_insts {}
foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] 1
}
remove_fillers
global_route -start_incremental

dict for {net driver} $nets {
    set driver_iterm [sta::sta_to_db_pin [get_pins $driver]]
    lassign [[$driver_iterm getInst] getLocation] driver_x driver_y
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [get_full_name $pin] [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    set loads [lsort -real -index 1 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach load $far {
        incr sum_x [lindex $load 2]
        incr sum_y [lindex $load 3]
    }
    set x [expr {$sum_x / double([llength $far]) / $dbu}]
    set y [expr {$sum_y / double([llength $far]) / $dbu}]
    set cell [get_property [get_cells [file dirname $driver]] ref_name]
    # insert_buffer appends a number to both names
    insert_buffer -net $net -load_pins [lmap load $far {lindex $load 0}] -buffer_cell $cell \
        -location [list $x $y] -buffer_name slew_split -net_name slew_split_net
    puts [format "Slew split: %s, %d of %d loads to a %s at (%.1f, %.1f)" $net [llength $far] \
        [llength $loads] $cell $x $y]
}

# Only the new buffers may move
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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
foreach inst $added {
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
utl::info FLW 221 "Slew split: [llength $added] buffers added, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -verbose 1 -output_drc $out/eco_route_drc.rpt -drc_report_iter_step 1
set handle [open $out/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$violations > 0 || ![design_is_routed]} {
    error "lane slew split: $violations routing violations remain, see $out/eco_route_drc.rpt"
}

# ---- Fill and check --------------------------------------------------------

filler_placement [dict keys $fill_masters]
global_connect
check_placement -verbose
estimate_parasitics -global_routing
set after [slew_violators $reports/slew_after.rpt]
utl::info FLW 222 [format "Slew split: %d pins over the limit before, %d after (estimated)" \
    [llength $before] [llength $after]]

write_db $out/6_1_fill.odb
write_sdc $out/6_1_fill.sdc
