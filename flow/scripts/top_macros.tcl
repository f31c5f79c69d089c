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

# The RAMs' grid halos leave no M5 or M6 strap in the gap between them, so
# a cell there draws its current along the M1 and M2 rails alone (run T2:
# 6.65% VDD and 9.02% VSS drop at a hold buffer in the gap). A placement
# blockage keeps cells out of the gap, from the RAMs' west halo to the die
# edge; core_clk and core_rst_n still enter through it on M6.
set top_dbu [$block getDbUnitsPerMicron]
set gap_box [list [expr {round(($ram_x - 0.54) * $top_dbu)}] \
    [expr {round(([lindex $ram_y 1] + $ram_height) * $top_dbu)}] \
    [expr {round($die_width * $top_dbu)}] [expr {round([lindex $ram_y 0] * $top_dbu)}]]
odb::dbBlockage_create $block {*}$gap_box
utl::info FLW 211 "Placement blockage between the RAMs: $gap_box"
