# ==========================================================================
# top_image.tcl
# Picture of the top with its cells by block
# ==========================================================================

# Run as: openroad -exit -no_init flow/scripts/top_image.tcl with DSK_ODB
# and DSK_IMAGE set. The GUI leaves out cells smaller than a pixel at a
# whole-die scale, so the cells are drawn here, each pixel shaded by the
# cell area that covers it and coloured by the block that holds it.

read_db $::env(DSK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width 900
set scale [expr {double($width) / [$die xMax]}]
set height [expr {int(ceil([$die yMax] * $scale))}]

# ---- Colours ---------------------------------------------------------------

set colours {
    estimator {255 150 40}
    output    {90 220 90}
    control   {70 200 230}
    tap       {230 90 230}
    clock     {255 60 60}
    other     {200 200 200}
}

proc group_of {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(clkbuf|delaybuf|clkload|lane_clk_buffer)} $name]} {
        return clock
    }
    switch -glob -- $name {
        u_estimator/* { return estimator }
        g_out* { return output }
        u_ahb/* - u_settings/* - u_status/* - u_target/* - g_loop* - u_start/* { return control }
        u_tap/* { return tap }
    }
    return other
}

# ---- Cell cover ------------------------------------------------------------

# cover(group,pixel) sums the square microns of each group's cells in the pixel
array set cover {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set box [$inst getBBox]
    set group [group_of $inst]
    set x0 [expr {[$box xMin] * $scale}]
    set x1 [expr {[$box xMax] * $scale}]
    set y0 [expr {([$die yMax] - [$box yMax]) * $scale}]
    set y1 [expr {([$die yMax] - [$box yMin]) * $scale}]
    for {set py [expr {int($y0)}]} {$py < $y1} {incr py} {
        set dy [expr {min($y1, $py + 1) - max($y0, $py)}]
        for {set px [expr {int($x0)}]} {$px < $x1} {incr px} {
            set dx [expr {min($x1, $px + 1) - max($x0, $px)}]
            set key $group,[expr {$py * $width + $px}]
            if {[info exists cover($key)]} {
                set cover($key) [expr {$cover($key) + $dx * $dy}]
            } else {
                set cover($key) [expr {$dx * $dy}]
            }
        }
    }
}

# ---- Macros ----------------------------------------------------------------

array set macro {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {int([$box xMin] * $scale)}]
    set x1 [expr {int([$box xMax] * $scale)}]
    set y0 [expr {int(([$die yMax] - [$box yMax]) * $scale)}]
    set y1 [expr {int(([$die yMax] - [$box yMin]) * $scale)}]
    for {set py $y0} {$py <= $y1} {incr py} {
        for {set px $x0} {$px <= $x1} {incr px} {
            set edge [expr {$px == $x0 || $px == $x1 || $py == $y0 || $py == $y1}]
            set macro([expr {$py * $width + $px}]) $edge
        }
    }
}

# ---- Pixels ----------------------------------------------------------------

# A pixel half covered by cells is drawn at full colour
set raw ""
for {set py 0} {$py < $height} {incr py} {
    set row [list 0]
    for {set px 0} {$px < $width} {incr px} {
        set pixel [expr {$py * $width + $px}]
        set rgb {0 0 0}
        if {[info exists macro($pixel)]} {
            set rgb [expr {$macro($pixel) ? {150 150 170} : {28 30 48}}]
        }
        set total 0.0
        set sum {0.0 0.0 0.0}
        foreach {group colour} $colours {
            if {[info exists cover($group,$pixel)]} {
                set weight $cover($group,$pixel)
                set total [expr {$total + $weight}]
                set sum [lmap s $sum c $colour {expr {$s + $weight * $c}}]
            }
        }
        if {$total > 0} {
            set level [expr {min(1.0, 2.0 * $total)}]
            set rgb [lmap s $sum base $rgb {expr {int($base * (1 - $level) + $level * $s / $total)}}]
        }
        lappend row {*}$rgb
    }
    append raw [binary format c* $row]
}

# ---- PNG -------------------------------------------------------------------

proc chunk {type data} {
    return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

set file [open $::env(DSK_IMAGE) wb]
puts -nonewline $file [binary format H* 89504e470d0a1a0a]
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $file [chunk IEND ""]
close $file
puts "top_image: $::env(DSK_IMAGE), $width x $height pixels"
