# ==========================================================================
# lane_cts.tcl
# Lane clock wires and regfile clock pins before the tree
# ==========================================================================

# The trunk runs on M5 (19 ohm/um). The platform's clock estimate of
# 51 ohm/um would make the tree builder buffer far too often.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. The regfiles' clock pins are taken off here and
# hung on the register tree once it is built (lane_cts_repair.tcl).
set ::regfile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [lindex [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]] 0]
        if {$pin eq "" || ![get_property $pin is_clock]} {
            continue
        }
        lappend ::regfile_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
foreach entry $::regfile_clock_pins {
    puts "Regfile clock pin [lindex $entry 0]/[lindex $entry 1] taken off [lindex $entry 2]"
}

# ---- Scan outputs ----------------------------------------------------------

# The chains are stitched after the port buffers, so each scan_out is
# driven straight from its last flop. A buffer goes in at each port.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && \
            [llength [$net getITerms]] == 1} {
        continue
    }
    set index  [string map {[ "" ] ""} [string range [$bterm getName] 8 end]]
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
    set output [odb::dbNet_create $block scan_out_net_$index]
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $bterm connect $output
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + 1000}]
    $buffer setPlacementStatus PLACED
    puts "Scan output [$bterm getName] buffered"
}
