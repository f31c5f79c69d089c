# ==========================================================================
# scan_cut_chain.tcl
# Final lane with one scan input cut
# ==========================================================================

# Reads the routed lane (DSK_SCAN_ODB), whose chains the flow stitched,
# opens chain 2 at the SI of its 1000th flop from scan_in[2] and writes the
# netlist to DSK_SCAN_CUT. The shift simulation must fail on chain 2. Hold
# repair and the port buffers put buffers and inverters between the flops.

read_db $::env(DSK_SCAN_ODB)
set block [ord::get_db_block]

# The nearest SI behind a net, through buffers and inverters, breadth first
proc next_flop {net} {
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
                    dict set seen [$inst getName] 1
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set front $next
    }
    return ""
}

set net [[$block findBTerm {scan_in[2]}] getNet]
for {set position 1} {$position <= 1000} {incr position} {
    set flop [next_flop $net]
    if {$flop eq ""} {
        error "scan cut: chain 2 ends before flop $position"
    }
    set net [[$flop findITerm QN] getNet]
}

puts "Scan cut: SI of [$flop getName] disconnected"
[$flop findITerm SI] disconnect
write_verilog $::env(DSK_SCAN_CUT)
