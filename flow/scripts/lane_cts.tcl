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
proc single_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

# The buffer or inverter that drives a net, or nothing
proc clock_pin_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            return $iterm
        }
    }
    return ""
}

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
        # The write clock reaches its pin through the wrapper's inverter,
        # which stays with the pin and takes a clock inverter's drive
        set sink $iterm
        set driver [clock_pin_driver $net]
        while {$driver ne ""} {
            set cell [$driver getInst]
            if {[string match INV* [[$cell getMaster] getName]]} {
                $cell swapMaster [[ord::get_db] findMaster INVx8_ASAP7_75t_L]
            }
            set sink [single_input $cell]
            set net [$sink getNet]
            set driver [clock_pin_driver $net]
        }
        lappend ::regfile_clock_pins [list [[$sink getInst] getName] [[$sink getMTerm] getName] [$net getName]]
        $sink disconnect
    }
}
foreach entry $::regfile_clock_pins {
    puts "Regfile clock pin [lindex $entry 0]/[lindex $entry 1] taken off [lindex $entry 2]"
}

# ---- Capture branch --------------------------------------------------------

# The converter word is captured on a branch of lane_clk that the tree
# builder never sees, because hold on the converter pins counts from the
# clock's edge at the port and every picosecond of insertion at the capture
# registers would come back as hold delay on each of the 129 converter
# bits. The capture gate and capture_valid are taken off here and hung on
# the lane's clock port net after the tree (lane_cts_repair.tcl).
set block [ord::get_db_block]
set ::capture_gate [$block findInst u_write/u_capture_gate/u_icg]
if {$::capture_gate eq "NULL"} {
    error "lane clocks: no capture gate u_write/u_capture_gate/u_icg"
}
set ::capture_flops {}
foreach iterm [[[$::capture_gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend ::capture_flops [[$iterm getInst] getName]
        $iterm disconnect
    }
}
[$::capture_gate findITerm CLK] disconnect

# The register behind adc_valid, found through the port's buffers
set net [[$block findBTerm adc_valid] getNet]
set ::capture_valid ""
while {$::capture_valid eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D"} {
            set ::capture_valid [$inst getName]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set next [$output getNet]
                }
            }
        }
    }
    if {$::capture_valid eq "" && $next eq ""} {
        error "lane clocks: no register behind adc_valid"
    }
    if {$next ne ""} {
        set net $next
    }
}
[[$block findInst $::capture_valid] findITerm CLK] disconnect
puts "Capture branch: [llength $::capture_flops] registers behind the capture gate, and $::capture_valid"

# ---- Scan outputs ----------------------------------------------------------

source $::env(DSK_FLOW_SCRIPTS)/scan_out_buffers.tcl
