# ==========================================================================
# scan_cut_chain.tcl
# Stitched lane with one scan input cut
# ==========================================================================

# Reads the stitched lane (DSK_SCAN_ODB), opens chain 2 at the SI of its
# 1000th flop from scan_in[2] and writes the netlist to DSK_SCAN_CUT. The
# shift simulation must fail on chain 2.

read_db $::env(DSK_SCAN_ODB)
set block [ord::get_db_block]

set net [[$block findBTerm {scan_in[2]}] getNet]
for {set position 1} {$position <= 1000} {incr position} {
    set flop ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set flop [$iterm getInst]
        }
    }
    if {$flop eq ""} {
        error "scan cut: chain 2 ends before flop $position"
    }
    set net [[$flop findITerm QN] getNet]
}

puts "Scan cut: SI of [$flop getName] disconnected"
[$flop findITerm SI] disconnect
write_verilog $::env(DSK_SCAN_CUT)
