# ==========================================================================
# scan_out_buffers.tcl
# A buffer at each scan output port, ahead of the tree
# ==========================================================================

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
    # A port already behind a buffer of its own, or driven by a hardened
    # block's output, keeps its driver. The port buffers come as HB delay
    # cells where the top frees them, and one of those left on a lane
    # chain's output cost 74 ps at SS (T3): it becomes the port buffer.
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[llength [$net getITerms]] == 1 && [regexp {^(BUF|HB)} [$master getName]]} {
            if {[string match HB* [$master getName]]} {
                $driver swapMaster $port_buffer
                puts "Scan output [$bterm getName] buffer [$driver getName] now [$port_buffer getName]"
            }
            continue
        }
    }
    set index  [string map {[ "" ] ""} [string range [$bterm getName] 8 end]]
    # The port's old net would keep the port's name and read as the port in
    # Verilog, with two drivers (T3)
    if {[$net getName] eq [$bterm getName]} {
        $net rename scan_out_${index}_drive
    }
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
    set output [odb::dbNet_create $block scan_out_net_$index]
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $bterm connect $output
    # One micron inside the die from the pin, on whichever edge it sits
    set box [$bterm getBBox]
    set die [$block getDieArea]
    set x [expr {min(max([$box xMin], [$die xMin] + 1000), [$die xMax] - 3000)}]
    set y [expr {min(max([$box yMin], [$die yMin] + 1000), [$die yMax] - 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Scan output [$bterm getName] buffered"
}
