# ==========================================================================
# lane_outline.tcl
# Lane outline from the synthesized area
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set margin     0.54

# ---- Areas from the netlist ------------------------------------------------

# Flops grow to SDFHx1 in the scan swap after the floorplan, so the outline
# counts them at that size already.
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]

set cell_area  0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} {
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
}

# ---- Outline ---------------------------------------------------------------

# The height is held near the target so that four lanes stack in the top's
# die. Taps (0.108 x 0.27 um, one per 25 um of row and one at each end)
# count into the utilization.
set rows        [expr {round(($::env(DSK_LANE_HEIGHT) - 2 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set utilization [expr {$::env(DSK_UTILIZATION) / 100.0}]
set core_width  [expr {($cell_area + $scan_growth + $macro_area) / $utilization / $core_height}]
set tap_area    [expr {$rows * (2 + $core_width / 25.0) * 0.108 * $row_height}]
set core_width  [expr {($cell_area + $scan_growth + $macro_area + $tap_area) / $utilization / $core_height}]
set sites       [expr {int(ceil($core_width / $site_width))}]
set core_width  [expr {$sites * $site_width}]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# The outline was fixed at RTL freeze, and the top's die and the locked die
# area follow from it, so a later RTL change keeps that width and only its
# utilization moves.
if {[info exists ::env(DSK_LANE_WIDTH)]} {
    puts [format "Lane outline: %.3f um wide from the synthesized area, %.3f um as frozen" \
        $die_width $::env(DSK_LANE_WIDTH)]
    set die_width  $::env(DSK_LANE_WIDTH)
    set core_width [expr {$die_width - 2 * $margin}]
}
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Lane outline: cells %.1f um2, scan growth %.1f um2, macros %.1f um2, taps %.1f um2" \
    $cell_area $scan_growth $macro_area $tap_area]
puts [format "Lane outline: die %.3f x %.3f um at %.1f%% utilization" $die_width $die_height \
    [expr {100.0 * ($cell_area + $scan_growth + $macro_area + $tap_area) / ($core_width * $core_height)}]]
