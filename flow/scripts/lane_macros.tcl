# ==========================================================================
# lane_macros.tcl
# Regfiles stacked at the lane's west edge
# ==========================================================================

# The regfiles' pins sit on their west edge, so both are mirrored about the
# y axis to face the capture and read logic. Regfile A (samples 0 to 7)
# goes south, B north, centred on the lane's height, with their keep-outs
# between them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set regfiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend regfiles [$inst getName]
    }
}
set regfiles [lsort $regfiles]
if {[llength $regfiles] != 2} {
    error "lane macros: expected two regfiles, found [llength $regfiles]"
}

set master [[ord::get_db] findMaster fakeregfile_64x64]
set height [expr {[$master getHeight] / double($dbu)}]
set x      [expr {[$core xMin] / double($dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set gap     4.32
set y_south [expr {round(($middle - $height - $gap / 2) / 0.27) * 0.27}]

place_macro -macro_name [lindex $regfiles 0] -location [list $x $y_south] -orientation MY
place_macro -macro_name [lindex $regfiles 1] -location [list $x [expr {$y_south + $height + $gap}]] -orientation MY
foreach name $regfiles {
    [$block findInst $name] setPlacementStatus FIRM
}
