# ==========================================================================
# scan_stitch.tcl
# Scan chains stitched by clock and location
# ==========================================================================

# Sourced by the flow as PRE_RESIZE_TCL, on the globally placed design. Set
# DSK_SCAN_ODB, DSK_SCAN_LIBS and DSK_SCAN_OUT to run it on its own.

if {[info exists ::env(DSK_SCAN_ODB)]} {
    foreach liberty $::env(DSK_SCAN_LIBS) {
        read_liberty $liberty
    }
    read_db $::env(DSK_SCAN_ODB)
    set results [file dirname $::env(DSK_SCAN_ODB)]
    set reports $::env(DSK_SCAN_OUT)
    set netlist $::env(DSK_SCAN_OUT)/[[ord::get_db_block] getName].v
} else {
    set results $::env(RESULTS_DIR)
    set reports $::env(REPORTS_DIR)
    set netlist $::env(RESULTS_DIR)/3_scan.v
}

set block [ord::get_db_block]
set design [$block getName]

# ---- Chain plan ------------------------------------------------------------

# Chains by clock port, in the order of their scan_in bits along the edge
set chain_plan [dict create \
    dsk_lane {lane_clk {0} core_clk {1 2 3}} \
    dsk_top  {core_clk {16 17 19} hclk {18}}]
if {![dict exists $chain_plan $design]} {
    error "scan stitch: no chain plan for $design"
}
set plan [dict get $chain_plan $design]

set sync_paths {}
set sync_file [open $results/sync_instances.txt]
foreach line [split [read $sync_file] "\n"] {
    if {$line ne ""} {
        lappend sync_paths [string map {\\ ""} $line]/
    }
}
close $sync_file

# ---- Netlist queries -------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Walks from a net up to the input port that drives it, through buffers,
# inverters and the clock pin of clock gates. Returns the port and the
# number of inversions, or an empty port where the walk stops.
proc source_port {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        if {[string match *dbBTerm* $driver]} {
            return [list [$driver getName] $inversions]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set cell   [lindex [get_lib_cells -quiet $master] 0]
        if {$cell eq ""} {
            break
        }
        set inputs [signal_inputs $inst]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            incr inversions [get_property $cell is_inverter]
            set net [[lindex $inputs 0] getNet]
            continue
        }
        set clock_inputs {}
        foreach iterm $inputs {
            set pin [lindex [get_lib_pins -quiet $master/[[$iterm getMTerm] getName]] 0]
            if {$pin ne "" && [get_property $pin is_clock]} {
                lappend clock_inputs $iterm
            }
        }
        if {[llength $clock_inputs] != 1} {
            break
        }
        set net [[lindex $clock_inputs 0] getNet]
    }
    return [list "" $inversions]
}

proc in_synchronizer {name paths} {
    set name [string map {\\ ""} $name]
    foreach path $paths {
        if {[string first $path $name] == 0} {
            return 1
        }
    }
    return 0
}

# Nets with a load but no driver, or a driver but no load
proc dangling_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set drivers 0
        set loads   0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } else {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {($drivers == 0) != ($loads == 0)} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Unread inputs and the unstitched scan_in ports are allowed to stay
set dangling_before [dict create]
foreach name [dangling_nets $block] {
    dict set dangling_before $name 1
}

# ---- Scan flops by clock ---------------------------------------------------

set die      [$block getDieArea]
set row_step [[lindex [$block getRows] 0] getBBox]
set row_step [expr {[$row_step yMax] - [$row_step yMin]}]

set flops_by_clock [dict create]
set failures {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[in_synchronizer $name $sync_paths]} {
        lappend failures "$name is a synchronizer flop"
        continue
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend failures "$name is not placed"
        continue
    }
    lassign [source_port [[$inst findITerm CLK] getNet]] clock inversions
    if {![dict exists $plan $clock] || $inversions % 2} {
        lappend failures "$name is clocked from '$clock' with $inversions inversions"
        continue
    }
    lassign [source_port [[$inst findITerm SE] getNet]] enable inversions
    if {$enable ne "scan_en" || $inversions % 2} {
        lappend failures "$name has SE from '$enable' with $inversions inversions"
        continue
    }
    set box [$inst getBBox]
    dict lappend flops_by_clock $clock [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $failures]} {
    puts [join [lrange $failures 0 19] "\n"]
    error "scan stitch: [llength $failures] scan flops cannot be stitched"
}

# ---- Ordering --------------------------------------------------------------

source [file join [file dirname [info script]] scan_order.tcl]

# ---- Stitching -------------------------------------------------------------

# A tie cell has no signal input. The tie that held scan_out low is removed
# with its net once the port leaves it.
proc release_output {block port} {
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    $bterm disconnect
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set ties {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [llength [signal_inputs $inst]]} {
            return
        }
        lappend ties $inst
    }
    foreach inst $ties {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

# Repair may have buffered the SI path of the unstitched flops. Buffers left
# without a load are removed, back to the first net that still has one.
proc remove_dead_buffers {net} {
    set removed 0
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return $removed
            }
        }
        if {[llength [$net getBTerms]]} {
            return $removed
        }
        set driver [net_driver $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} {
            return $removed
        }
        set inst [$driver getInst]
        set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            return $removed
        }
        set input [[lindex [signal_inputs $inst] 0] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

proc stitch_chain {block chain order} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $bterm connect $net
    }
    set position 0
    set removed  0
    foreach item $order {
        set inst [lindex $item 0]
        set si [$inst findITerm SI]
        set old [$si getNet]
        $si disconnect
        incr removed [remove_dead_buffers $old]
        $si connect $net
        set qn  [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
            $qn connect $net
        }
        incr position
    }
    release_output $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $net
    return $removed
}

set chains {}
dict for {clock chain_list} $plan {
    if {![dict exists $flops_by_clock $clock]} {
        error "scan stitch: no scan flop on $clock"
    }
    set items [dict get $flops_by_clock $clock]
    set in_places [lmap chain $chain_list {port_place $block "scan_in\[$chain\]"}]
    lassign [lindex $in_places 0] x y edge

    # Equal shares along the edge, in the order of the scan_in pins
    set items [lsort -integer -index 1 [lmap item $items {
        lassign $item inst fx fy
        list $inst [lindex [edge_frame $edge $die $fx $fy] 0] $item
    }]]
    set by_pin [lsort -integer -index 1 [lmap chain $chain_list place $in_places {
        list $chain [lindex [edge_frame $edge $die {*}[lrange $place 0 1]] 0]
    }]]
    set count [llength $items]
    set parts [llength $chain_list]
    for {set part 0} {$part < $parts} {incr part} {
        set chain [lindex $by_pin $part 0]
        set first [expr {$part * $count / $parts}]
        set last  [expr {($part + 1) * $count / $parts - 1}]
        set share [lmap item [lrange $items $first $last] {lindex $item 2}]
        set order [chain_order $block $share [port_place $block "scan_in\[$chain\]"] \
            [port_place $block "scan_out\[$chain\]"] $row_step]
        set removed [stitch_chain $block $chain $order]
        lappend chains [list $chain $clock $order $removed]
    }
}

# ---- Checks and report -----------------------------------------------------

# Every chain from its scan_in port, one SI at a time, to its scan_out port.
# Wire is the Manhattan length of the links, ports included.
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-10s %7s %10s %8s  %s" Chain Clock Flops "Wire (um)" Removed "First / last flop"]
set total 0
foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry chain clock order removed
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    lassign [port_place $block "scan_in\[$chain\]"] x y
    set length 0
    set wire   0
    foreach item $order {
        lassign $item inst
        if {[[$inst findITerm SI] getNet] ne $net} {
            error "scan stitch: chain $chain is broken at [$inst getName]"
        }
        set net  [[$inst findITerm QN] getNet]
        set box  [$inst getBBox]
        set next_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set next_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set x $next_x
        set y $next_y
        incr length
    }
    if {[[$block findBTerm "scan_out\[$chain\]"] getNet] ne $net} {
        error "scan stitch: chain $chain does not reach scan_out\[$chain\]"
    }
    lassign [port_place $block "scan_out\[$chain\]"] next_x next_y
    incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
    puts $report [format "%-6d %-10s %7d %10.1f %8d  %s" $chain $clock $length \
        [expr {$wire / double($dbu)}] $removed [[lindex $order 0 0] getName]]
    puts $report [format "%45s  %s" "" [[lindex $order end 0] getName]]
    puts [format "Scan chain %d on %s: %d flops, %.1f um" $chain $clock $length [expr {$wire / double($dbu)}]]
    incr total $length
}
close $report

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$total != $scan_flops} {
    error "scan stitch: $total of $scan_flops scan flops are on a chain"
}

set dangling {}
foreach name [dangling_nets $block] {
    if {![dict exists $dangling_before $name]} {
        lappend dangling $name
    }
}
if {[llength $dangling]} {
    error "scan stitch: dangling nets [lrange $dangling 0 9]"
}
puts "Scan stitch: $total flops on [llength $chains] chains"

write_verilog $netlist
if {[info exists ::env(DSK_SCAN_ODB)]} {
    write_db $::env(DSK_SCAN_OUT)/$design.odb
}
