# ==========================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ==========================================================================

# Run as: openroad -exit -no_init scripts/check_floorplan.tcl, with DSK_LEVEL
# (dsk_lane or dsk_top) and DSK_ODB set. DSK_CASE names a Tcl file that is
# sourced after the database is read, to show a fault.

set level $::env(DSK_LEVEL)
read_db $::env(DSK_ODB)
if {[info exists ::env(DSK_CASE)]} {
    source $::env(DSK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS  $name  $detail"
    } else {
        puts "FAIL  $name  $detail"
        incr ::failures
    }
}

# Flow settings of the level, as config.mk gives them
set settings {}
set config [open flow/$level/config.mk]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
                [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc pin_edge {name} {
    set box [pin_box $name]
    if {![llength $box]} {
        return none
    }
    lassign $box x0 y0 x1 y1
    set width  [um [$::die xMax]]
    set height [um [$::die yMax]]
    if {$x0 <= 0.001} { return west }
    if {$x1 >= $width - 0.001} { return east }
    if {$y1 >= $height - 0.001} { return north }
    if {$y0 <= 0.001} { return south }
    return inside
}

proc ports_matching {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# Every named pin lies on the edge, on one of the layers and between the two
# heights
proc check_pins {label names edge layers {low ""} {high ""}} {
    set wrong {}
    foreach name $names {
        lassign [pin_box $name] x0 y0 x1 y1 layer
        set ok [expr {[pin_edge $name] eq $edge && $layer in $layers}]
        if {$low ne "" && ($y0 < $low || $y1 > $high)} {
            set ok 0
        }
        if {!$ok} {
            lappend wrong $name
        }
    }
    verdict "pins $label" [expr {[llength $names] > 0 && ![llength $wrong]}] \
        "[llength $names] on the $edge edge ([join $layers {, }]), wrong: [lrange $wrong 0 4]"
}

# ---- Utilization -----------------------------------------------------------

set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "dsk_lane"} {
    set target [dict get $settings DSK_UTILIZATION]
    verdict utilization [expr {abs($utilization - $target) <= 3.0}] \
        [format "%.1f%% against %s%% +- 3" $utilization $target]
} else {
    puts [format "INFO  utilization  %.1f%% of the top's core" $utilization]
}

# ---- Macros ----------------------------------------------------------------

set placed 0
foreach inst $macros {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        incr placed
    }
}
verdict "macros fixed" [expr {$placed == [llength $macros] && $placed > 0}] \
    "$placed of [llength $macros] fixed"

# No row inside a macro's keep-out, so that no legal cell can sit there
lassign [dict get $settings MACRO_ROWS_HALO_X] halo_x
lassign [dict get $settings MACRO_ROWS_HALO_Y] halo_y
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[um [$box xMin]] - $halo_x + 0.06}]
    set y0 [expr {[um [$box yMin]] - $halo_y + 0.06}]
    set x1 [expr {[um [$box xMax]] + $halo_x - 0.06}]
    set y1 [expr {[um [$box yMax]] + $halo_y - 0.06}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[um [$area xMax]] > $x0 && [um [$area xMin]] < $x1 && [um [$area yMax]] > $y0 && [um [$area yMin]] < $y1} {
            lappend intruders [$row getName]
        }
    }
}
verdict "macro keep-outs" [expr {![llength $intruders]}] \
    "[llength $intruders] rows within $halo_x x $halo_y um of a macro [lrange $intruders 0 2]"

if {$level eq "dsk_lane"} {
    set regfiles {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
            lappend regfiles $inst
        }
    }
    set ok [expr {[llength $regfiles] == 2}]
    foreach inst $regfiles {
        if {[$inst getOrient] ne "MY" || [[$inst getBBox] xMin] != [$core xMin]} {
            set ok 0
        }
    }
    verdict "regfile orientation" $ok "two regfiles, MY, at the core's west edge"
} else {
    set ok 1
    set previous ""
    set channels {}
    foreach name {u_lane_xi u_lane_xq u_lane_yi u_lane_yq} {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getOrient] ne "R0"} {
            set ok 0
            continue
        }
        if {$previous ne ""} {
            lappend channels [um [expr {[[$previous getBBox] yMin] - [[$inst getBBox] yMax]}]]
        }
        set previous $inst
    }
    verdict "lane stack" $ok "u_lane_xi to u_lane_yq from north to south, R0"
    set widest [tcl::mathfunc::max 0 {*}$channels]
    set narrowest [tcl::mathfunc::min 100 {*}$channels]
    verdict "channels" [expr {[llength $channels] == 3 && $widest <= 12.0 && $narrowest > 0}] \
        "[join $channels {, }] um, at most 12"

    set ok 1
    set rams 0
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
            continue
        }
        incr rams
        if {[$inst getOrient] ni {R0 MX} || [[$inst getBBox] xMax] != [$core xMax]} {
            set ok 0
        }
    }
    verdict "RAM orientation" [expr {$ok && $rams == 2}] "two RAMs, R0 or MX, flush with the core's east edge"
}

# ---- Pins ------------------------------------------------------------------

if {$level eq "dsk_lane"} {
    check_pins converter [ports_matching adc_*] west M6
    check_pins "lane clock and reset" {lane_clk lane_rst_n} west M6
    foreach pattern {out_* lane_status* core_* wr_start rd_* delay_* lane_enable} {
        check_pins "core side $pattern" [ports_matching $pattern] east M6
    }
    check_pins "scan inputs" [concat [ports_matching scan_in*] scan_en test_mode] north M5
    check_pins "scan outputs" [ports_matching scan_out*] south M5
    lassign [pin_box core_clk] x0 y0 x1 y1
    set middle [expr {[um [$die yMax]] / 2}]
    verdict "core_clk centre" [expr {abs(($y0 + $y1) / 2 - $middle) < 1.0}] \
        [format "%.2f um from the east edge's centre" [expr {abs(($y0 + $y1) / 2 - $middle)}]]
} else {
    foreach t {0 1 2 3} name {u_lane_xi u_lane_xq u_lane_yi u_lane_yq} {
        set box [[$block findInst $name] getBBox]
        set low  [um [$box yMin]]
        set high [um [$box yMax]]
        check_pins "converter $t" [concat [ports_matching adc${t}_*] lane_clk$t lane_rst_n$t] west M6 $low $high
        set outputs "out_valid\[$t\]"
        for {set bit [expr {128 * $t}]} {$bit < 128 * ($t + 1)} {incr bit} {
            lappend outputs "out_data\[$bit\]"
        }
        check_pins "outputs $t" $outputs east M6 $low $high
    }
    # Each converter and reset input enters through one buffer in the west
    # column; the lane clocks get theirs from the clock tree.
    set column [[[$block findInst u_lane_xi] getBBox] xMin]
    set unbuffered {}
    foreach name [concat [ports_matching adc*] [ports_matching lane_rst_n*]] {
        set loads [[[$block findBTerm $name] getNet] getITerms]
        set first [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![string match BUF* [[$first getMaster] getName]] \
            || [lindex [$first getLocation] 0] >= $column} {
            lappend unbuffered $name
        }
    }
    verdict "west port buffers" [expr {![llength $unbuffered]}] \
        "[llength $unbuffered] inputs without a buffer in the west column [lrange $unbuffered 0 2]"
    check_pins "tap link" [ports_matching tap_*] east M6
    check_pins "core clock and reset" {core_clk core_rst_n} east M6
    check_pins AHB [ports_matching h*] north M5
    # Lane t's scan inputs and lane t-1's scan outputs enter the channel
    # above lane t from the west, and YQ's outputs leave by the south edge
    set bus {}
    foreach port {scan_in scan_out} {
        for {set bit 0} {$bit < 20} {incr bit} {
            dict set bus $port $bit "$port\[$bit\]"
        }
    }
    set north [list scan_en test_mode]
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend north [dict get $bus scan_in $bit]
    }
    for {set bit 16} {$bit < 20} {incr bit} {
        lappend north [dict get $bus scan_in $bit] [dict get $bus scan_out $bit]
    }
    check_pins "scan, north" $north north M5
    foreach t {1 2 3} above {u_lane_xi u_lane_xq u_lane_yi} below {u_lane_xq u_lane_yi u_lane_yq} {
        set names {}
        for {set bit 0} {$bit < 4} {incr bit} {
            lappend names [dict get $bus scan_in [expr {4 * $t + $bit}]] \
                [dict get $bus scan_out [expr {4 * ($t - 1) + $bit}]]
        }
        check_pins "scan, channel $t" $names west M6 \
            [um [[[$block findInst $below] getBBox] yMax]] [um [[[$block findInst $above] getBBox] yMin]]
    }
    set south {}
    for {set bit 12} {$bit < 16} {incr bit} {
        lappend south [dict get $bus scan_out $bit]
    }
    check_pins "scan, south" $south south M5
}

# ---- Routing layers --------------------------------------------------------

set top_layer [dict get $settings MAX_ROUTING_LAYER]
set limit [expr {$level eq "dsk_lane" ? "M6" : "M7"}]
verdict "signal layers" [expr {$top_layer eq $limit}] "MAX_ROUTING_LAYER $top_layer, limit $limit"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set supply_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
set supply_top [lindex [lsort [dict keys $supply_layers]] end]
if {$level eq "dsk_lane"} {
    set pins_ok 1
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
            set pins_ok 0
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    set pins_ok 0
                }
            }
        }
    }
    verdict "supply layers" [expr {$supply_top eq "M6" && $pins_ok}] \
        "grid up to $supply_top, supply pins on M6"
} else {
    verdict "supply layers" [expr {$supply_top eq "M9"}] "grid up to $supply_top"
}

# ---- Scan ------------------------------------------------------------------

set results [file dirname $::env(DSK_ODB)]
set sync_paths {}
set sync_file [open $results/sync_instances.txt]
foreach line [split [read $sync_file] "\n"] {
    if {$line ne ""} {
        lappend sync_paths [string map {\\ ""} $line]/
    }
}
close $sync_file

set plain {}
set scan 0
set loose {}
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst $cells {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    if {[string match SDFH* $master]} {
        incr scan
        if {[[$inst findITerm SE] getNet] eq "NULL"} {
            lappend loose $name
        }
        continue
    }
    if {![string match DFF* $master]} {
        continue
    }
    set synchronizer 0
    foreach path $sync_paths {
        if {[string first $path $name] == 0} {
            set synchronizer 1
        }
    }
    if {!$synchronizer} {
        lappend plain $name
    }
}
verdict "scan flops" [expr {$scan > 0 && ![llength $plain] && ![llength $loose]}] \
    "$scan SDFH, [llength $plain] plain flops outside synchronizers [lrange $plain 0 2], [llength $loose] without SE"

# ---- Verdict ---------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
