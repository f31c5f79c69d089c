# ==========================================================================
# check_channels.tcl
# Lane utilization and channels between the top's lanes
# ==========================================================================

# Run as: openroad -exit -no_init scripts/check_channels.tcl, with DSK_LEVEL
# (dsk_lane or dsk_top) and DSK_DB set. DSK_DB is a database (.odb), or a
# DEF that is read over the LEF files listed in DSK_LEFS.

# The outline was sized for 54% at the floorplan. The 3-point band is this
# check's own tolerance for what taps, scan and repair add.
set utilization_outline   54.0
set utilization_tolerance 3.0
set channel_limit         12.0
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS  $name  $detail"
    } else {
        puts "FAIL  $name  $detail"
        incr ::failures
    }
}

proc give_up {message} {
    puts "FAIL  check_channels cannot run: $message"
    exit 1
}

# ---- Design ----------------------------------------------------------------

foreach name {DSK_LEVEL DSK_DB} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set level $::env(DSK_LEVEL)
set path  $::env(DSK_DB)
if {$level ni {dsk_lane dsk_top}} {
    give_up "unknown level $level"
}
if {![file exists $path]} {
    give_up "no database $path"
}
if {[catch {
    if {[file extension $path] eq ".def"} {
        foreach lef $::env(DSK_LEFS) {
            read_lef $lef
        }
        read_def $path
    } else {
        read_db $path
    }
} message]} {
    give_up $message
}

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    give_up "$path holds no block $level"
}
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
if {$core_area <= 0} {
    give_up "$path has no core area (no rows)"
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ---- Utilization -----------------------------------------------------------

# Fill and decap cells go in after placement and are not counted
set cell_area  0.0
set macro_area 0.0
set lanes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
        if {[$master getName] eq "dsk_lane"} {
            lappend lanes $inst
        }
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "INFO  %s core %.1f um2, standard cells %.1f um2, macros %.1f um2" \
    $level $core_area $cell_area $macro_area]

if {$level eq "dsk_lane"} {
    verdict "utilization" [expr {abs($utilization - $utilization_outline) <= $utilization_tolerance}] \
        [format "%.1f%%, outline %.0f%% at the floorplan, own tolerance +- %.0f points" \
             $utilization $utilization_outline $utilization_tolerance]
    if {$failures} {
        puts "check_channels: $failures failed"
        exit 1
    }
    puts "check_channels: all passed"
    exit 0
}
puts [format "INFO  utilization %.1f%% of the top's core, lanes included" $utilization]

# ---- Channels --------------------------------------------------------------

# Two lanes face each other across a channel when they overlap along one
# axis and no third lane lies between them. The width is the plain gap
# between the two outlines; a negative one is an overlap.
proc overlap {low_a high_a low_b high_b} {
    return [expr {min($high_a, $high_b) - max($low_a, $low_b)}]
}

if {[llength $lanes] != 4} {
    give_up "[llength $lanes] instances of dsk_lane, expected 4"
}
set boxes {}
foreach inst $lanes {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set channels {}
set names [lsort [dict keys $boxes]]
foreach first $names {
    foreach second $names {
        if {[string compare $first $second] >= 0} {
            continue
        }
        lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
        lassign [dict get $boxes $second] bx0 by0 bx1 by1
        if {[overlap $ax0 $ax1 $bx0 $bx1] > 0} {
            set width [expr {max($ay0, $by0) - min($ay1, $by1)}]
            set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] \
                [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
        } elseif {[overlap $ay0 $ay1 $by0 $by1] > 0} {
            set width [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
            set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] \
                [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
        } else {
            continue
        }
        lassign $gap gx0 gy0 gx1 gy1
        set blocked 0
        foreach other $names {
            if {$other in [list $first $second]} {
                continue
            }
            lassign [dict get $boxes $other] ox0 oy0 ox1 oy1
            if {[overlap $gx0 $gx1 $ox0 $ox1] > 0 && [overlap $gy0 $gy1 $oy0 $oy1] > 0} {
                set blocked 1
            }
        }
        if {!$blocked} {
            lappend channels [list $first $second $width]
        }
    }
}

foreach name $names {
    puts [format "INFO  %-10s %8.2f %8.2f %8.2f %8.2f um" $name {*}[dict get $boxes $name]]
}
foreach channel $channels {
    lassign $channel first second width
    verdict "channel $first $second" [expr {$width >= 0 && $width <= $channel_limit}] \
        [format "%.2f um, at most %.0f" $width $channel_limit]
}
verdict "lanes joined by channels" [expr {[llength $channels] >= 3}] \
    "[llength $channels] channels between 4 lanes"

if {$failures} {
    puts "check_channels: $failures failed"
    exit 1
}
puts "check_channels: all passed"
