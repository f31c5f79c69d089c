# ==========================================================================
# lane_cts_repair.tcl
# Regfile clocks, port budgets and repair after the tree
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ---- Constraints with the tree built ---------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# which the constraints measure once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(DSK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---- Tree queries ----------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

# Nets from a clock pin up through buffers, the pin's own net first
proc clock_chain {net} {
    set chain [list $net]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $chain
        }
        set net [[buffer_input [$driver getInst]] getNet]
        lappend chain $net
    }
}

# Removes buffers left without a load, from the given net upward
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return
        }
        set inst [$driver getInst]
        set input [[buffer_input $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

proc arrival_ps {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets reached from a clock port or gate through buffers alone, each with
# its driver's place and late arrival
proc ungated_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [net_driver $net]
        if {$driver eq ""} {
            set place [centre [[lindex [$net getBTerms] 0] getBBox]]
            set pin [sta::find_pin [[lindex [$net getBTerms] 0] getName]]
        } else {
            set place [centre [$driver getBBox]]
            set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        }
        lappend found [list $net {*}$place [get_property $pin arrival_max_rise]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Those nets that leave room for a chain to the target, nearest first. The
# wire to the pin is counted at 0.6 ps/um, as a BUFx12 sees it on M5 over
# 100 um, and the chain's first buffer at 20 ps.
proc chain_sources {nets iterm target} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [centre [$iterm getBBox]] x y
    set ranked {}
    foreach entry $nets {
        lassign $entry net net_x net_y arrival
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
        if {$arrival + 20 + 0.6 * $distance <= $target && $net ne [$iterm getNet]} {
            lappend ranked [list $net $distance]
        }
    }
    return [lmap entry [lsort -real -index 1 $ranked] {lindex $entry 0}]
}

# ---- Clock pins hung by latency --------------------------------------------

# A pin is fed by its own chain of buffers from a source net of its tree: a
# BUFx12 beside the net's driver, which drives the wire, and then BUFx4f
# stages beside the pin until its late arrival meets the target. The first
# stage gives the step, from which the count is estimated and then
# corrected by what the arrival shows.
set ::chain_index 0
proc hang_pin {iterm source target} {
    upvar #0 chain_index index
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set driver [net_driver $source]
    if {$driver eq ""} {
        set driver [lindex [$source getBTerms] 0]
    }
    lassign [centre [$driver getBBox]] source_x source_y
    lassign [centre [$iterm getBBox]] sink_x sink_y

    set head [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] clock_hang_${index}_0]
    $head setLocation $source_x $source_y
    $head setPlacementStatus PLACED
    [$head findITerm A] connect $source
    set net [odb::dbNet_create $block clock_hang_net_${index}_0]
    $net setSigType CLOCK
    [$head findITerm Y] connect $net
    $iterm connect $net
    estimate_parasitics -placement
    set bare [arrival_ps $iterm]

    set stages  0
    set arrival $bare
    set wanted  1
    set step    20.0
    set moves   {}
    for {set round 0} {$round < 16} {incr round} {
        # A reversal of direction ends the search one step later
        if {[llength $moves] > 1 && [lindex $moves end] != [lindex $moves end-1]} {
            break
        }
        if {$stages < $wanted} {
            lappend moves 1
            set stage [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] \
                clock_hang_${index}_[expr {$stages + 1}]]
            $stage setLocation $sink_x $sink_y
            $stage setPlacementStatus PLACED
            $iterm disconnect
            [$stage findITerm A] connect $net
            set net [odb::dbNet_create $block clock_hang_net_${index}_[expr {$stages + 1}]]
            $net setSigType CLOCK
            [$stage findITerm Y] connect $net
            $iterm connect $net
            incr stages
        } elseif {$stages > $wanted} {
            lappend moves -1
            set stage [[net_driver $net] getInst]
            set input [[buffer_input $stage] getNet]
            $iterm disconnect
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $net
            set net $input
            $iterm connect $net
            incr stages -1
        } else {
            break
        }
        estimate_parasitics -placement
        set arrival [arrival_ps $iterm]
        if {$round == 0} {
            set step [expr {max(1.0, $arrival - $bare)}]
            set wanted [expr {max(0, round(($target - $bare) / $step))}]
        } elseif {$arrival > $target + $step / 2 && $stages > 0 && $stages <= $wanted} {
            set wanted [expr {$stages - 1}]
        } elseif {$arrival < $target - $step / 2 && $stages >= $wanted} {
            set wanted [expr {$stages + 1}]
        }
    }
    set wanted $stages
    incr index
    return [list $wanted $arrival]
}

# Takes a chain off again, back to its source
proc unhang_pin {iterm} {
    set net [$iterm getNet]
    $iterm disconnect
    remove_unloaded $net
}

# Tries the nearest sources in turn until the arrival lands within 15 ps
# of the target, and otherwise keeps the closest
proc hang_matched {iterm root target} {
    set sources [lrange [chain_sources [ungated_nets $root] $iterm $target] 0 2]
    if {![llength $sources]} {
        error "lane clocks: no source for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set best ""
    foreach source $sources {
        lassign [hang_pin $iterm $source $target] stages arrival
        set error [expr {abs($arrival - $target)}]
        if {$error <= 15} {
            return [list $source $stages $arrival]
        }
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $source]
        }
        unhang_pin $iterm
    }
    return [list [lindex $best 1] {*}[hang_pin $iterm [lindex $best 1] $target]]
}

# ---- Trees against the mean ------------------------------------------------

# The tree builder balances each tree behind a clock gate and the ungated
# tree through chains of delay buffers above them, and was out by up to
# 40 ps at the slow corner. Each tree is leveled here: a delay buffer of
# its own chain is taken out while its registers' mean arrival is late on
# the clock's mean, and a BUFx12 is put in while it is early.

proc tree_registers {top} {
    set pins {}
    foreach entry [ungated_nets $top] {
        foreach iterm [[lindex $entry 0] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && \
                    ([string match SDFH* [$master getName]] || [string match DFF* [$master getName]])} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival_ps $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

proc driver_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

# Moves a buffer's loads to its input net and removes it
proc bypass_buffer {inst} {
    set input  [[buffer_input $inst] getNet]
    set output [[driver_output $inst] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# The pin where a tree starts: the first buffer of an ungated tree, or the
# clock pin of a gate. Above it, the delay buffers that feed this tree
# alone, nearest first.
proc tree_entry {top} {
    set driver [net_driver $top]
    if {$driver ne "" && ![is_buffer [$driver getInst]]} {
        set entry [[$driver getInst] findITerm CLK]
    } else {
        # The buffer just below the ungated tree's delay chain
        set chain [clock_chain [[lindex [tree_registers $top] 0] getNet]]
        set entry [buffer_input [[net_driver [lindex $chain end-1]] getInst]]
        for {set i 1} {$i < [llength $chain]} {incr i} {
            set driver [net_driver [lindex $chain $i]]
            if {$driver ne "" && [string match *delaybuf* [[$driver getInst] getName]]} {
                set entry [buffer_input [[net_driver [lindex $chain [expr {$i - 1}]]] getInst]]
                break
            }
        }
    }
    set delays {}
    set net [$entry getNet]
    while {[llength [$net getITerms]] == 2} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match *delaybuf* [[$driver getInst] getName]]} {
            break
        }
        lappend delays [$driver getInst]
        set net [[buffer_input [$driver getInst]] getNet]
    }
    return [list $entry $delays]
}

# The port net and every clock gate's output net of a clock
proc clock_tops {root} {
    set tops [list $root]
    foreach entry [ungated_nets $root] {
        foreach iterm [[lindex $entry 0] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && \
                    [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend tops [[[$iterm getInst] findITerm GCLK] getNet]
            }
        }
    }
    return $tops
}

# Mean late arrival at the clock's registers, the measure that every
# comparison here uses, since the pins' arrivals are read late
proc late_mean {root} {
    set pins {}
    foreach top [clock_tops $root] {
        lappend pins {*}[tree_registers $top]
    }
    return [mean_arrival $pins]
}

# ---- Capture branch --------------------------------------------------------

# The capture gate is cloned, one gate to each group of 16 capture
# registers in their column beside the regfiles, and every gate's clock
# pin goes on the lane's clock port net. A capture register then sits one
# gate delay behind the pin, the least that a gated register can have,
# where the tree builder had put it five buffer stages deep.
set capture_group 16
set port_net [[$block findBTerm lane_clk] getNet]
set flops [lmap name $::capture_flops {$block findInst $name}]
set flops [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} $flops]
set enable  [[$::capture_gate findITerm ENA] getNet]
set scan_en [[$::capture_gate findITerm SE] getNet]
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set ::capture_nets {}
for {set first 0} {$first < [llength $flops]} {incr first $capture_group} {
    set group [lrange $flops $first [expr {$first + $capture_group - 1}]]
    set index [expr {$first / $capture_group}]
    if {$index == 0} {
        set gate $::capture_gate
        $gate swapMaster $gate_master
        set net [[$gate findITerm GCLK] getNet]
    } else {
        set gate [odb::dbInst_create $block $gate_master u_write/u_capture_gate/u_icg_$index]
        [$gate findITerm ENA] connect $enable
        [$gate findITerm SE] connect $scan_en
        set net [odb::dbNet_create $block u_write/capture_clk_$index]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
    }
    set x 0
    set y 0
    foreach flop $group {
        lassign [centre [$flop getBBox]] flop_x flop_y
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
        [$flop findITerm CLK] connect $net
    }
    $gate setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $port_net
    lappend ::capture_nets [$net getName]
}
estimate_parasitics -placement

set capture_pins [lmap flop $flops {$flop findITerm CLK}]
set capture_arrival [mean_arrival $capture_pins]
utl::info FLW 205 [format "Capture branch: %d gates, %d registers at %.1f ps" \
    [llength $::capture_nets] [llength $flops] $capture_arrival]

# capture_valid is ungated and gets a matched chain from the port net
set valid_pin [[$block findInst $::capture_valid] findITerm CLK]
if {[llength [chain_sources [ungated_nets $port_net] $valid_pin $capture_arrival]]} {
    lassign [hang_matched $valid_pin $port_net $capture_arrival] source stages arrival
} else {
    lassign [hang_pin $valid_pin $port_net $capture_arrival] stages arrival
    set source $port_net
}
utl::info FLW 206 [format "Capture valid %s from %s, %d stages, %.1f ps for %.1f ps" \
    $::capture_valid [$source getName] $stages $arrival $capture_arrival]
set ::capture_registers [concat [lmap flop $flops {$flop getName}] [list $::capture_valid]]

set tree_index 0
foreach clock {core_clk lane_clk} {
    set root [[$block findBTerm $clock] getNet]
    set tops [clock_tops $root]
    for {set round 0} {$round < 16} {incr round} {
        set mean  [late_mean $root]
        set worst ""
        foreach top $tops {
            set pins [tree_registers $top]
            if {![llength $pins] || [$top getName] in $::capture_nets} {
                continue
            }
            set offset [expr {[mean_arrival $pins] - $mean}]
            if {$worst eq "" || abs($offset) > abs([lindex $worst 1])} {
                set worst [list $top $offset]
            }
        }
        lassign $worst top offset
        if {abs($offset) <= 12} {
            break
        }
        lassign [tree_entry $top] entry delays
        if {$offset > 0} {
            if {![llength $delays]} {
                break
            }
            bypass_buffer [lindex $delays 0]
        } else {
            set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] tree_delay_$tree_index]
            set net    [odb::dbNet_create $block tree_delay_net_$tree_index]
            incr tree_index
            $net setSigType CLOCK
            set above [$entry getNet]
            $entry disconnect
            [$buffer findITerm A] connect $above
            [$buffer findITerm Y] connect $net
            $entry connect $net
            $buffer setLocation {*}[centre [[$entry getInst] getBBox]]
            $buffer setPlacementStatus PLACED
        }
        estimate_parasitics -placement
    }
    foreach top $tops {
        set pins [tree_registers $top]
        if {[llength $pins]} {
            utl::info FLW 204 [format "Tree %s: %d registers, %.1f ps from the %s mean" [$top getName] \
                [llength $pins] [expr {[mean_arrival $pins] - [late_mean $root]}] $clock]
        }
    }
}

# ---- Regfile clock pins ----------------------------------------------------

# The write clocks hang on the port net through one BUFx12 each, ahead of
# the capture registers that drive their write data, since the regfile
# asks 50 ps of hold. The read clocks are clocked 20 ps ahead of the mean
# arrival at core_clk's registers. Their inputs then meet that hold with
# few buffers, and the read data, 218 ps after the clock, keeps the read
# registers' hold. A lead of 30 ps put core_clk's flat skew at 101.8 ps
# (regfile read clock of one lane against another lane's registers).
set regfile_lead 20
foreach entry $::regfile_clock_pins {
    lassign $entry inst_name pin_name root_name
    set iterm  [[$block findInst $inst_name] findITerm $pin_name]
    set root   [$block findNet $root_name]
    if {$root eq $port_net} {
        lassign [hang_pin $iterm $port_net 0] stages arrival
        set source $port_net
        set target 0
    } else {
        set target [expr {[late_mean $root] - $regfile_lead}]
        lassign [hang_matched $iterm $root $target] source stages arrival
    }
    utl::info FLW 202 [format "Regfile clock %s/%s from %s, %d stages, %.1f ps for %.1f ps" \
        $inst_name $pin_name [$source getName] $stages $arrival $target]
}

# ---- Outlying leaves -------------------------------------------------------

# A leaf far from the other sinks of its tree gets a long wire (the
# ungated capture_valid sits by the converter pins, while the other ungated
# lane_clk registers sit by the core side). A leaf net whose registers are
# on average more than 40 ps from their clock's mean arrival, or 25 ps if
# it clocks a register on a port path, has its buffer hung again within
# its own tree (behind its clock gate, if any) by a matched chain.
set inputs  [get_ports -quiet {adc_* core_rst_n wr_start rd_* delay_* lane_enable scan_in*}]
set port_registers [dict create]
foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
        dict set port_registers [$inst getName] 1
    }
}

set means [dict create]
foreach clock {lane_clk core_clk} {
    dict set means [[[$block findBTerm $clock] getNet] getName] [late_mean [[$block findBTerm $clock] getNet]]
}

set leaves [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    dict lappend leaves [[$iterm getNet] getName] \
        [list $iterm [arrival_ps $iterm] [dict exists $port_registers [$inst getName]]]
}

dict for {leaf_name sinks} $leaves {
    set leaf   [$block findNet $leaf_name]
    set driver [net_driver $leaf]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
        continue
    }
    set captured 0
    foreach sink $sinks {
        if {[[[lindex $sink 0] getInst] getName] in $::capture_registers} {
            set captured 1
        }
    }
    if {$captured} {
        continue
    }
    set chain [clock_chain $leaf]
    set top   [lindex $chain end]
    set gate  [net_driver $top]
    set port_net $top
    if {$gate ne ""} {
        set port_net [lindex [clock_chain [[[$gate getInst] findITerm CLK] getNet]] end]
    }
    if {![dict exists $means [$port_net getName]]} {
        continue
    }
    set mean   [dict get $means [$port_net getName]]
    set total  0.0
    set window 40
    foreach sink $sinks {
        set total [expr {$total + [lindex $sink 1]}]
        if {[lindex $sink 2]} {
            set window 25
        }
    }
    set offset [expr {$total / [llength $sinks] - $mean}]
    if {abs($offset) <= $window} {
        continue
    }
    # A leaf of one or two registers is usually a repeater on a long
    # wire, so its registers are hung themselves
    if {[llength $sinks] <= 2} {
        set pins [lmap sink $sinks {lindex $sink 0}]
        set targets [lmap sink $sinks {expr {$mean}}]
    } else {
        set pins [list [buffer_input [$driver getInst]]]
        set targets [list [expr {[arrival_ps [lindex $pins 0]] - $offset}]]
    }
    foreach pin $pins target $targets {
        set before [arrival_ps $pin]
        if {![llength [chain_sources [ungated_nets $top] $pin $target]]} {
            continue
        }
        set old [$pin getNet]
        $pin disconnect
        remove_unloaded $old
        lassign [hang_matched $pin $top $target] source stages now
        utl::info FLW 203 [format "Leaf %s (%d registers) %.1f ps from the mean, %s moved by %.1f ps" \
            $leaf_name [llength $sinks] $offset [[$pin getInst] getName] [expr {$now - $before}]]
    }
}

# ---- Outlying registers ----------------------------------------------------

# A register that its own loads pull away from the rest of its leaf gets a
# long wire on a leaf whose mean is right: the read count's Gray register
# beside the write side's synchronizer, or the read side's reset
# synchronizer beside the lane reset pin, which broke the clock slew limit
# and the port skew in run R14. A register more than 50 um from its leaf's
# driver, or whose own arrival is off its clock's mean by more than the
# window above, is hung alone by a matched chain.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} {
        continue
    }
    if {[$inst getName] in $::capture_registers} {
        continue
    }
    set pin    [$inst findITerm CLK]
    set leaf   [$pin getNet]
    set driver [net_driver $leaf]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
        continue
    }
    set chain [clock_chain $leaf]
    set top   [lindex $chain end]
    set gate  [net_driver $top]
    set port_net $top
    if {$gate ne ""} {
        set port_net [lindex [clock_chain [[[$gate getInst] findITerm CLK] getNet]] end]
    }
    if {![dict exists $means [$port_net getName]]} {
        continue
    }
    set mean   [dict get $means [$port_net getName]]
    set window [expr {[dict exists $port_registers [$inst getName]] ? 25 : 40}]
    lassign [centre [$pin getBBox]] pin_x pin_y
    lassign [centre [$driver getBBox]] driver_x driver_y
    set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
    set before [arrival_ps $pin]
    if {$distance <= 50 && abs($before - $mean) <= $window} {
        continue
    }
    if {![llength [chain_sources [ungated_nets $top] $pin $mean]]} {
        continue
    }
    $pin disconnect
    remove_unloaded $leaf
    lassign [hang_matched $pin $top $mean] source stages now
    utl::info FLW 209 [format "Register %s %.0f um from its leaf driver, %.1f ps from the mean, moved by %.1f ps" \
        [$inst getName] $distance [expr {$before - $mean}] [expr {$now - $before}]]
}
global_connect
estimate_parasitics -placement

# ---- Scan order by leaf ----------------------------------------------------

source $::env(DSK_FLOW_SCRIPTS)/scan_restitch.tcl
global_connect
estimate_parasitics -placement

# ---- Repair ----------------------------------------------------------------

# Both corners are loaded, so setup is repaired at the slow one and hold at
# both, with the flow's hold margin. Setup keeps a margin here for what
# routing takes back.
set_dont_use $::env(DONT_USE_CELLS)
set ::env(SETUP_SLACK_MARGIN) $::env(DSK_CTS_SETUP_MARGIN)
repair_timing_helper
detailed_placement
optimize_mirroring
utl::info FLW 201 "Placement violations [check_placement -verbose]."
global_connect
estimate_parasitics -placement

source $::env(DSK_FLOW_SCRIPTS)/lane_clock_report.tcl
