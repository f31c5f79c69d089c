# ==========================================================================
# check_top_ir.tcl
# Top static drop with each lane's current spread over its pins
# ==========================================================================

# Run twice by check_top_ir.py, which writes DSK_IR_DATA: ohms, sources,
# watts, lane_watts and the net. Each lane draws its current through sinks
# on its M6 supply pins, one every 2.7 um along each strap, rather than at
# one terminal in its centre. The sinks are placed and saved first, since
# the solver reads a master added in its own session as a null cell.

source $::env(DSK_IR_DATA)
set phase $::env(DSK_IR_PHASE)
read_db [expr {$phase eq "sinks" ? $odb : "$out/$net.sinks.odb"}]

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }
set supply [$block findNet $net]
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# ---- Sinks on the lanes' pins (first session) -----------------------------

if {$phase eq "sinks"} {
    # Sink master

    set m6    [$tech findLayer M6]
    set side  288
    set lib    [odb::dbLib_create $db dsk_ir_sinks $tech]
    set master [odb::dbMaster_create $lib dsk_ir_sink]
    $master setWidth $side
    $master setHeight $side
    $master setType BLOCK
    set mterm [odb::dbMTerm_create $master $net INOUT [$supply getSigType]]
    odb::dbBox_create [odb::dbMPin_create $mterm] $m6 0 0 $side $side
    $master setFrozen

    # One sink every 2.7 um along each M6 strap of the net

    set step  2700
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "dsk_lane"} {
            continue
        }
        lappend lanes $inst
        lassign [$inst getLocation] left bottom
        set orient [$inst getOrient]
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set placed {}
        foreach pin [[[$inst findITerm $net] getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    continue
                }
                set middle [expr {([$box yMin] + [$box yMax]) / 2}]
                set y [expr {($orient in {MX R180} ? $bottom + $height - $middle : $bottom + $middle) - $side / 2}]
                set start [expr {$orient in {MY R180} ? $left + $width - [$box xMax] : $left + [$box xMin]}]
                set end   [expr {$start + [$box xMax] - [$box xMin]}]
                for {set x [expr {$start + $step / 2}]} {$x + $side < $end} {incr x $step} {
                    set sink [odb::dbInst_create $block $master "dsk_ir_sink_[$inst getName]_[llength $placed]"]
                    $sink setLocation [expr {$x - $side / 2}] $y
                    $sink setPlacementStatus FIRM
                    [$sink findITerm $net] connect $supply
                    lappend placed $sink
                }
            }
        }
        if {![llength $placed]} {
            error "no M6 pin of $net found on lane [$inst getName]"
        }
        puts "Lane [$inst getName]: [llength $placed] sinks on $net"
    }
    if {[llength $lanes] != 4} {
        error "found [llength $lanes] lanes, expected 4"
    }
    write_db $out/$net.sinks.odb
    puts "DSK_IR_SINKS $net"
    exit
}

# ---- Currents --------------------------------------------------------------

set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        psm::set_inst_power $inst $scene [dict get $watts $name]
    } elseif {[[$inst getMaster] getName] ne "dsk_ir_sink"} {
        psm::set_inst_power $inst $scene 0.0
    }
}
set sinks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dsk_ir_sink"} {
        regexp {^dsk_ir_sink_(u_lane_[a-z]+)_} [$inst getName] -> lane
        dict lappend sinks $lane $inst
    }
}
if {[dict size $sinks] != 4} {
    error "found sinks of [dict size $sinks] lanes, expected 4"
}
dict for {lane placed} $sinks {
    if {![dict exists $lane_watts $lane]} {
        error "no power for lane $lane"
    }
    set share [expr {[dict get $lane_watts $lane] / [llength $placed]}]
    foreach sink $placed {
        psm::set_inst_power $sink $scene $share
    }
}

# ---- Feed points -----------------------------------------------------------

# The net's own pins become wires, and the pad footprints its only pin
set wire [odb::dbSWire_create $supply ROUTED]
foreach port [$supply getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$supply getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $supply dsk_ir_pads]
}
set pads [odb::dbBPin_create $port]
foreach source $sources {
    lassign $source layer x1 y1 x2 y2
    odb::dbBox_create $pads [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
$pads setPlacementStatus FIRM

analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
puts "DSK_IR_DONE $net"
