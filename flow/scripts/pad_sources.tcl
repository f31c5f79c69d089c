# ==========================================================================
# pad_sources.tcl
# Supply feed points under the pad footprints on M9
# ==========================================================================

# Run as: openroad -exit -no_init flow/scripts/pad_sources.tcl with DSK_ODB
# set. Pads of 16 um sit on a 50 um grid, VDD and VSS alternating, and each
# feeds every M9 strap of its net along the whole footprint, with a point
# every 2 um. The lines printed go under [power] in signoff/dsk_top.common.toml.

read_db $::env(DSK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pitch 50.0
set half  8.0
set step  2.0

set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                dict lappend straps $name [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            }
        }
    }
}

set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set columns [expr {int($width / $pitch)}]
set rows    [expr {int($height / $pitch)}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]

set points {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$x0 + $column * $pitch}]
        set y [expr {$y0 + $row * $pitch}]
        foreach strap [lsort -unique -real [dict get $straps $net]] {
            if {abs($strap - $x) > $half} {
                continue
            }
            for {set along [expr {$y - $half + 1.0}]} {$along <= $y + $half - 1.0} {set along [expr {$along + $step}]} {
                dict lappend points $net [format {["M9", %.3f, %.3f]} $strap $along]
            }
        }
    }
}
foreach net {VDD VSS} {
    puts "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
