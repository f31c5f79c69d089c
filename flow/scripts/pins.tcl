# ==========================================================================
# pins.tcl
# Pin placement by edge, shared by both levels
# ==========================================================================

proc bus_bits {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Pins spread evenly from one end of an edge span to the other, in order
proc spread_pins {names edge layer from to} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die_width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set step [expr {($to - $from) / double([llength $names])}]
    set size [expr {$edge in {west east} ? {0.069 0.032} : {0.024 0.084}}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
            north { set location [list $position $die_height] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Every pin is held FIRM, so that the flow's later pin placement keeps it
proc hold_pins {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            $bpin setPlacementStatus FIRM
        }
    }
}
