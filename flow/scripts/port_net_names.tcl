# ==========================================================================
# port_net_names.tcl
# Nets that carry a port's name but no longer reach the port
# ==========================================================================

# Run from the project's root with DSK_RESULTS (final results). A buffer
# put in front of an output port leaves the port's old net, still named
# after the port, on the buffer's input. Verilog then reads that net as the
# port, with two drivers and a loop through the buffer (T3: scan_out[0],
# [4], [8] and [12] to [15]). Each such net is renamed; the layout keeps
# every shape, so only the database and the netlist are written again.

read_db $::env(DSK_RESULTS)/6_final.odb
set block [ord::get_db_block]

set renamed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$block findNet $name]
    if {$net eq "NULL" || [$net getName] ne $name || [llength [$net getBTerms]]} {
        continue
    }
    set index [string map {[ _ ] ""} $name]
    $net rename ${index}_drive
    puts "Net $name renamed ${index}_drive"
    incr renamed
}
utl::info FLW 230 "Port net names: $renamed nets renamed"

# The flow's netlist leaves out cells with supply pins alone (fill, taps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_db $::env(DSK_RESULTS)/6_final.odb
write_verilog $::env(DSK_RESULTS)/6_final.v -remove_cells $physical
