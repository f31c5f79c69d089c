# ==========================================================================
# buffer_census.tcl
# Buffers and inverters of a routed level by purpose
# ==========================================================================

# DSK_ODB names the database. The flow names each inserted cell by the step
# that made it; a hold buffer counts as shift hold when its chain of hold
# buffers ends on a scan input (SI), else as functional hold.

if {![info exists ::env(DSK_ODB)] || ![file exists $::env(DSK_ODB)]} {
    puts "FAIL  no database (DSK_ODB)"
    exit 1
}
read_db $::env(DSK_ODB)
set block [ord::get_db_block]

proc hold_sinks {inst} {
    set pins {}
    set queue [list $inst]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set output ""
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match hold* [[$iterm getInst] getName]]} {
                lappend queue [$iterm getInst]
            } else {
                lappend pins [[$iterm getMTerm] getName]
            }
        }
    }
    return $pins
}

set purposes {
    tree          {clkbuf_* clkload* *delaybuf_* clock_hang_* tree_delay_* lane_clk_buffer* clkbalance*}
    ports         {input* output* scan_out_buffer_*}
    hold          {hold*}
    repair        {rebuffer* split* place* wire* repair* load_slew* max_cap* max_length*}
}
set counts [dict create tree 0 ports 0 {shift hold} 0 {functional hold} 0 repair 0 synthesis 0]
set area   [dict create tree 0.0 ports 0.0 {shift hold} 0.0 {functional hold} 0.0 repair 0.0 synthesis 0.0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {![regexp {^(BUF|INV|HB)} $cell]} {
        continue
    }
    set name [lindex [split [$inst getName] /] end]
    set purpose synthesis
    foreach {key patterns} $purposes {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set purpose $key
                break
            }
        }
        if {$purpose ne "synthesis"} {
            break
        }
    }
    if {$purpose eq "hold"} {
        set purpose [expr {"SI" in [hold_sinks $inst] ? "shift hold" : "functional hold"}]
    }
    dict incr counts $purpose
    dict set area $purpose [expr {[dict get $area $purpose] + \
        [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set total 0
set total_area 0.0
puts [format "%-18s %8s %10s" Purpose Cells "Area (um2)"]
dict for {purpose count} $counts {
    puts [format "%-18s %8d %10.1f" $purpose $count [dict get $area $purpose]]
    incr total $count
    set total_area [expr {$total_area + [dict get $area $purpose]}]
}
puts [format "%-18s %8d %10.1f" total $total $total_area]
