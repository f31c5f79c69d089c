# ==========================================================================
# top_macros.tcl
# Lanes stacked north to south, RAMs in the east strip
# ==========================================================================

source $::env(DSK_FLOW_SCRIPTS)/top_geometry.tcl
set block [ord::get_db_block]

foreach name $lane_names y $lane_y {
    place_macro -macro_name $name -location [list $lane_x $y] -orientation R0
    [$block findInst $name] setPlacementStatus FIRM
}

# The RAMs' pins are on their west edge, so R0 keeps them toward the
# estimator.
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        lappend rams [$inst getName]
    }
}
if {[llength $rams] != 2} {
    error "top macros: expected two RAMs, found [llength $rams]"
}
foreach name [lsort $rams] y $ram_y {
    place_macro -macro_name $name -location [list $ram_x $y] -orientation R0
    [$block findInst $name] setPlacementStatus FIRM
}

# The RAMs' grid halos left no M5 or M6 strap in the gap between them, so
# a cell there drew its current along the M1 and M2 rails alone (run T2:
# 6.65% VDD and 9.02% VSS drop at a hold buffer in the gap). The rows in
# the gap end at the RAMs' west halo, so that no cell, and no end cap, is
# placed there; core_clk and core_rst_n still enter through it on M6.
set top_dbu  [$block getDbUnitsPerMicron]
set gap_x    [expr {round(($ram_x - 0.54) * $top_dbu)}]
set gap_low  [expr {round(([lindex $ram_y 1] + $ram_height) * $top_dbu)}]
set gap_high [expr {round([lindex $ram_y 0] * $top_dbu)}]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $gap_low || [$box yMin] >= $gap_high || [$box xMax] <= $gap_x} {
        continue
    }
    set site  [$row getSite]
    set sites [expr {($gap_x - [$box xMin]) / [$site getWidth]}]
    set name  [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
    incr cut
}
utl::info FLW 211 "Rows between the RAMs ended at x [expr {$gap_x / double($top_dbu)}] um: $cut"
