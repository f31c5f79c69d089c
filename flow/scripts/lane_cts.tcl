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

source $::env(DSK_FLOW_SCRIPTS)/scan_out_buffers.tcl
