# ==========================================================================
# scan_order.tcl
# Chain order by location, shared by the stitch and the re-stitch
# ==========================================================================

# ---- Ordering --------------------------------------------------------------

# Location of a port and the die edge it sits on
proc port_place {block name} {
    set box [[$block findBTerm $name] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set die [$block getDieArea]
    set edge [lindex [lsort -integer -index 1 [list \
        [list west  [expr {$x - [$die xMin]}]] [list east  [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
    return [list $x $y $edge]
}

# Lateral position along an edge and depth away from it
proc edge_frame {edge die x y} {
    switch $edge {
        north { return [list $x [expr {[$die yMax] - $y}]] }
        south { return [list $x [expr {$y - [$die yMin]}]] }
        west  { return [list $y [expr {$x - [$die xMin]}]] }
        east  { return [list $y [expr {[$die xMax] - $x}]] }
    }
}

# Serpentine over bands of equal depth. Each band is entered at the end
# nearer the previous flop. Items are {inst lateral depth}.
proc serpentine {items start descending band} {
    set bands [dict create]
    foreach item $items {
        dict lappend bands [expr {int([lindex $item 2] / $band)}] $item
    }
    set order {}
    set position $start
    set keys [lsort -integer [dict keys $bands]]
    if {$descending} {
        set keys [lreverse $keys]
    }
    foreach key $keys {
        set band_items [lsort -integer -index 1 [dict get $bands $key]]
        set low  [lindex $band_items 0 1]
        set high [lindex $band_items end 1]
        if {abs($position - $high) < abs($position - $low)} {
            set band_items [lreverse $band_items]
        }
        lappend order {*}$band_items
        set position [lindex $order end 1]
    }
    return $order
}

# Band height from the flop density, in whole rows
proc band_height {items row_step} {
    set laterals [lsort -integer [lmap item $items {lindex $item 1}]]
    set depths   [lsort -integer [lmap item $items {lindex $item 2}]]
    set area [expr {double([lindex $laterals end] - [lindex $laterals 0] + $row_step) \
        * ([lindex $depths end] - [lindex $depths 0] + $row_step)}]
    set rows [expr {round(sqrt(2.0 * $area / [llength $items]) / $row_step)}]
    return [expr {max(1, $rows) * $row_step}]
}

# Chain from its scan_in pin to its scan_out pin. With both pins on one
# edge the chain runs inward over one half and back over the other.
proc chain_order {block items in_place out_place row_step} {
    lassign $in_place in_x in_y in_edge
    set die [$block getDieArea]
    set framed {}
    foreach item $items {
        lassign $item inst x y
        lappend framed [list $inst {*}[edge_frame $in_edge $die $x $y]]
    }
    set start [lindex [edge_frame $in_edge $die $in_x $in_y] 0]
    if {[lindex $out_place 2] ne $in_edge} {
        return [serpentine $framed $start 0 [band_height $framed $row_step]]
    }
    set framed [lsort -integer -index 1 $framed]
    set half   [expr {[llength $framed] / 2}]
    set low    [lrange $framed 0 [expr {$half - 1}]]
    set high   [lrange $framed $half end]
    set middle [lindex $framed $half 1]
    if {$start < $middle} {
        set outward $low
        set inward  $high
    } else {
        set outward $high
        set inward  $low
    }
    set order [serpentine $outward $start 0 [band_height $outward $row_step]]
    lappend order {*}[serpentine $inward [lindex $order end 1] 1 [band_height $inward $row_step]]
    return $order
}
