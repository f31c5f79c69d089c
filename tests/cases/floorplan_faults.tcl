# ==========================================================================
# floorplan_faults.tcl
# Faulty lane floorplan for the floorplan check
# ==========================================================================

# Sourced by scripts/check_floorplan.tcl on a placed lane. Each edit breaks
# one target, and the check must fail on each.

set block [ord::get_db_block]

# Regfile turned back to R0, its pins facing the west edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}

# A converter pin moved to the east edge
set bpin [lindex [[$block findBTerm {adc_data[5]}] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [[$block getDieArea] xMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$width - 200}] 30000 $width 30032

# One scan flop back to a plain flop
foreach inst [$block getInsts] {
    if {[string match SDFHx1* [[$inst getMaster] getName]]} {
        set name [$inst getName]
        set d  [[$inst findITerm D] getNet]
        set ck [[$inst findITerm CLK] getNet]
        set location [$inst getLocation]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
        [$flop findITerm D] connect $d
        [$flop findITerm CLK] connect $ck
        $flop setLocation {*}$location
        $flop setPlacementStatus PLACED
        break
    }
}
