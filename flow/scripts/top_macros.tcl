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
