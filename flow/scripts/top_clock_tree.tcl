# ==========================================================================
# top_clock_tree.tcl
# Top clock setup ahead of the tree builder
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5, as in the lane. The platform's default
# for clocks has nearly three times M5's resistance.
set_wire_rc -clock -layer M5

# ---- Lane clocks -----------------------------------------------------------

# Each lane clock passes one port buffer beside the lane's pin, as the
# converter word does. The lane's clock pin loads it with about 20 fF, so
# the buffer is a strong one, which keeps the clock's delay near the
# word's. The lane's own tree lies inside the lane, and the tree builder
# is kept off these nets.
set ::dsk_lane_clock_nets {}
foreach lane {u_lane_xi u_lane_xq u_lane_yi u_lane_yq} t {0 1 2 3} {
    set pin [[$block findInst $lane] findITerm lane_clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] / double($dbu)) - 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net lane_clk$t -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
        -buffer_name lane_clk_buffer$t -net_name lane_clk_lane$t

    # insert_buffer appends a number to both names
    set net [$pin getNet]
    $net rename lane_clk_lane$t
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            [$driver getInst] rename lane_clk_buffer$t
        }
    }
    lappend ::dsk_lane_clock_nets [$net getName]
}

# ---- Scan outputs ----------------------------------------------------------

# The top's own chains end on a flop; each such port gets its buffer, as
# the lane's do. The lanes' chains leave through their own port buffers.
source $::env(DSK_FLOW_SCRIPTS)/scan_out_buffers.tcl

# ---- RAM clocks ------------------------------------------------------------

# The tree builder would put the RAMs on the lanes' macro tree, ahead of
# the registers they talk to. Their clock pins are taken off here and hung
# on the register tree once it is built (top_clock_repair.tcl).
set ::dsk_ram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set pin [$inst findITerm clk]
        lappend ::dsk_ram_clocks [list [$inst getName] [[$pin getNet] getName]]
        $pin disconnect
    }
}
utl::info FLW 210 "Lane clock buffers on [join $::dsk_lane_clock_nets {, }];\
 RAM clocks held back: [llength $::dsk_ram_clocks]."
