# ==========================================================================
# eco_route.tcl
# Legalizing, routing and filling after an ECO on a routed database
# ==========================================================================

# eco_start, ahead of the edits, notes each cell's master and place and
# the fill masters, takes the fill out and opens incremental global
# routing. eco_finish legalizes the new and resized cells alone (the rest
# are LOCKED meanwhile), routes again only the nets of cells that are new,
# resized or moved, fills, and writes 6_1_fill.odb and .sdc. It fails
# unless the router ends with no violation. A round with nothing changed
# keeps the routed wires as they are: the detailed router would otherwise
# run its passes over the whole die. The nets of the pins that
# DSK_ECO_REROUTE names (odb names, from eco_round.sh) are routed again
# as well.

proc eco_start {} {
    set block [ord::get_db_block]
    set before {}
    set fill_masters {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        dict set before [$inst getName] [list $master [$inst getLocation]]
        if {[string match FILLER* $master] || [string match DECAP* $master]} {
            dict set fill_masters $master 1
        }
    }
    remove_fillers
    global_route -start_incremental
    return [list $before [dict keys $fill_masters]]
}

proc eco_finish {state out tag} {
    lassign $state before fill_masters
    set block [ord::get_db_block]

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
    if {[info exists ::env(DSK_ECO_REROUTE)]} {
        foreach name [regexp -all -inline {\S+} $::env(DSK_ECO_REROUTE)] {
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "$tag: no pin $name to route again"
            }
            set net [$iterm getNet]
            dict set touched [$net getName] $net
            utl::info FLW 246 "$tag: the net of $name is routed again ([$net getName])"
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 244 "$tag: [llength $changed] cells new or resized, [dict size $touched] nets routed again"
    global_route -end_incremental
    if {[dict size $touched]} {
        detailed_route -verbose 1 -output_drc $out/eco_route_drc.rpt -drc_report_iter_step 1
        set violations 0
        if {[file exists $out/eco_route_drc.rpt]} {
            set handle [open $out/eco_route_drc.rpt]
            set violations [regexp -all -line {^\s*violation type:} [read $handle]]
            close $handle
        }
        if {$violations > 0 || ![design_is_routed]} {
            error "$tag: $violations routing violations remain, see $out/eco_route_drc.rpt"
        }
    } else {
        utl::info FLW 245 "$tag: nothing to repair, routing kept"
    }

    filler_placement $fill_masters
    global_connect
    check_placement -verbose
    write_db $out/6_1_fill.odb
    write_sdc $out/6_1_fill.sdc
}
