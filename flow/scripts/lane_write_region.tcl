# ==========================================================================
# lane_write_region.tcl
# Write side held beside the lane clock pin
# ==========================================================================

# The write side (u_write) is the whole lane_clk domain but for the
# regfiles' write ports. Left to itself the placer pulled it to the core
# side at the lane's east end, 200 um from the clock pin, where its tree
# arrived about 100 ps after the capture branch by the pin. It is kept in a
# strip along the west edge that also holds the regfiles, while the global
# placer runs.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
# The strip ends on a site boundary, or the legalizer puts cells across it
set site  [[lindex [$block getRows] 0] getSite]
set width [expr {int($::env(DSK_WRITE_STRIP) * $dbu) / [$site getWidth] * [$site getWidth]}]

# Sourced before global placement, which creates the region, and again
# before detailed placement, which removes it. The legalizer and the clock
# tree stage keep every cell that is not in the group out of a region,
# while the port buffers of the west pins, the clock cells and the repair
# buffers of the write side all belong in the strip.
set group [$block findGroup write_side]
if {$group eq "NULL"} {
    set region [odb::dbRegion_create $block write_side]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [$core yMax]
    set group [odb::dbGroup_create $region write_side]
    foreach inst [$block getInsts] {
        if {[string match u_write/* [$inst getName]]} {
            $group addInst $inst
        }
    }
    set count [llength [$group getInsts]]
    if {!$count} {
        error "write region: no cell of u_write"
    }
    utl::info FLW 207 "Write side: $count cells within $::env(DSK_WRITE_STRIP) um of the west edge"
} else {
    # Repair can leave a cell of the group just outside the strip (the read
    # count's synchronizers, pulled toward its source); it goes back to the
    # strip's edge at its height before the legalizer runs.
    set edge [expr {[$core xMin] + $width}]
    set moved 0
    foreach inst [$group getInsts] {
        set box [$inst getBBox]
        if {[$inst isPlaced] && ![$inst isFixed] && [$box xMax] > $edge} {
            $inst setLocation [expr {$edge - [$box getDX]}] [$box yMin]
            incr moved
        }
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    utl::info FLW 208 "Write side: region removed after global placement, $moved cells brought back"
}
