# ==========================================================================
# scan_restitch.tcl
# Scan chains ordered again by clock leaf once the tree is built
# ==========================================================================

# Sourced after the tree is built and before hold repair. The chains were
# stitched by location before the tree existed, so neighbours often hang on
# different leaves, or behind different clock gates, and a shift path
# between two leaves needs a hold buffer wherever their arrivals differ by
# more than the clock-to-output left over after the flop's hold time and
# the margin. Each chain keeps its flops, its ports and the nets at both
# ends; its order becomes leaf by leaf, the leaves in the stitch's order by
# location from scan_in to scan_out and the flops of a leaf by nearest
# neighbour, so that a chain changes leaf once per leaf.

source [file join [file dirname [info script]] scan_order.tcl]

namespace eval restitch {
    variable block [ord::get_db_block]
}

proc restitch::is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc restitch::is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc restitch::output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# From a net through buffers to the next chain element: {kind iterm} with
# kind flop (an SI pin) or port (the scan_out port's net reached, iterm the
# input of the buffer that drives that net, empty where the given net holds
# the port), or {} where none is found. A repair buffer on the way may also
# drive functional loads, so only the buffer next to the port is ever moved:
# moving the first one took a flop's functional loads along with the chain's
# end (R5, equivalence failed on eight registers).
proc restitch::next_element {net port} {
    set queue [list [list $net ""]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net entry
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return [list port $entry]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $iterm]
            }
            if {[is_buffer $inst]} {
                set output [output_of $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $iterm]
                }
            }
        }
    }
    return {}
}

# The chain's flops in order, the net that feeds the first SI and the input
# of the buffer that drives scan_out
proc restitch::trace {chain} {
    variable block
    set in_port  "scan_in\[$chain\]"
    set out_port "scan_out\[$chain\]"
    set net [[$block findBTerm $in_port] getNet]
    set flops {}
    set head ""
    set limit 100000
    while {[llength $flops] < $limit} {
        set found [next_element $net $out_port]
        if {![llength $found]} {
            error "scan restitch: chain $chain stops at net [$net getName]"
        }
        lassign $found kind iterm
        if {$kind eq "port"} {
            return [list $flops $head $iterm]
        }
        if {$head eq ""} {
            set head [$iterm getNet]
        }
        set inst [$iterm getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    error "scan restitch: chain $chain does not end"
}

# Repair buffers left without a load are removed, back to the first net
# that still has one
proc restitch::remove_dead {net} {
    set removed 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![is_buffer [$driver getInst]]} {
            return $removed
        }
        set inst [$driver getInst]
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

proc restitch::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest neighbour from a point over a leaf's flops
proc restitch::nearest_order {flops x y} {
    set left {}
    foreach inst $flops {
        lappend left [list $inst {*}[centre $inst]]
    }
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance ""
        set index 0
        foreach item $left {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# Leaf changes along an order of flops
proc restitch::leaf_changes {flops} {
    set changes 0
    set last ""
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$last ne "" && $leaf ne $last} {
            incr changes
        }
        set last $leaf
    }
    return $changes
}

proc restitch::chain {chain row_step} {
    variable block
    lassign [trace $chain] flops head tail
    set before [leaf_changes $flops]

    # Leaves and their centres
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set items {}
    dict for {leaf members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [centre $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        lappend items [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set in_place  [port_place $block "scan_in\[$chain\]"]
    set out_place [port_place $block "scan_out\[$chain\]"]
    set leaf_order [chain_order $block $items $in_place $out_place $row_step]

    # Flops leaf by leaf; the last leaf ends at the flop nearest scan_out
    set order {}
    lassign $in_place x y
    set last_leaf [lindex $leaf_order end 0]
    foreach item $leaf_order {
        set leaf [lindex $item 0]
        if {$leaf eq $last_leaf} {
            lappend order {*}[lreverse [nearest_order [dict get $leaves $leaf] {*}[lrange $out_place 0 1]]]
        } else {
            lappend order {*}[nearest_order [dict get $leaves $leaf] $x $y]
        }
        lassign [centre [lindex $order end]] x y
    }
    if {[llength $order] != [llength $flops]} {
        error "scan restitch: chain $chain has [llength $flops] flops but [llength $order] ordered"
    }

    # Stitch: every SI leaves its net, then joins its new one
    set removed 0
    foreach inst $flops {
        set si  [$inst findITerm SI]
        set old [$si getNet]
        $si disconnect
        if {$old ne $head} {
            incr removed [remove_dead $old]
        }
    }
    set net $head
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan restitch: [$inst getName] has no QN net"
        }
    }
    if {$tail eq ""} {
        # The last QN drove the port itself
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old_tail [$port getNet]
        $port disconnect
        $port connect $net
    } else {
        set old_tail [$tail getNet]
        $tail disconnect
        $tail connect $net
    }
    remove_dead $old_tail

    lassign [trace $chain] check
    if {$check ne $order} {
        error "scan restitch: chain $chain does not trace in its new order"
    }
    set after [leaf_changes $order]
    utl::info FLW 210 [format "Scan chain %d: %d flops on %d leaves, leaf changes %d before and %d after, %d buffers removed" \
        $chain [llength $order] [dict size $leaves] $before $after $removed]
    return [list $before $after]
}

set restitch_rows [lindex [$restitch::block getRows] 0]
set restitch_row_step [expr {[[$restitch_rows getBBox] yMax] - [[$restitch_rows getBBox] yMin]}]
set restitch_chains {}
foreach bterm [$restitch::block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        lappend restitch_chains $chain
    }
}
foreach chain [lsort -integer $restitch_chains] {
    restitch::chain $chain $restitch_row_step
}
