# ==========================================================================
# check_gray_bus.tcl
# Delay and bit spread of the Gray pointer crossings
# ==========================================================================

# Run as: openroad -exit -no_init scripts/check_gray_bus.tcl, with DSK_ODB
# set to a lane database. DSK_SPEF names its parasitics, which are otherwise
# estimated from placement. DSK_CLOCKS (ideal or propagated) overrides the
# choice made from the clock nets. DSK_CASE names a Tcl file that is
# sourced after the database is read, to show a fault.

set delay_limit  800.0
set spread_limit 250.0
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS  $name  $detail"
    } else {
        puts "FAIL  $name  $detail"
        incr ::failures
    }
}

proc give_up {message} {
    puts "FAIL  check_gray_bus cannot run: $message"
    exit 1
}

# ---- Design at the slow corner ---------------------------------------------

set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {![info exists ::env(DSK_ODB)] || ![file exists $::env(DSK_ODB)]} {
    give_up "no database (DSK_ODB)"
}
if {[catch {
    foreach flavour {LVT RVT SLVT} {
        read_liberty $libs/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
        read_liberty $libs/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
        read_liberty $libs/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
        read_liberty $libs/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
        read_liberty $libs/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    }
    read_liberty $libs/fakeregfile_64x64.lib
    read_db $::env(DSK_ODB)
    if {[info exists ::env(DSK_CASE)]} {
        source $::env(DSK_CASE)
    }
    read_sdc constraints/dsk_lane_func.sdc
} message]} {
    give_up $message
}

# ---- Parasitics and clocks -------------------------------------------------

if {[info exists ::env(DSK_SPEF)] && $::env(DSK_SPEF) ne ""} {
    if {![file exists $::env(DSK_SPEF)] || [catch {read_spef $::env(DSK_SPEF)} message]} {
        give_up "parasitics $::env(DSK_SPEF) not read"
    }
    set parasitics "SPEF $::env(DSK_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Before CTS each clock port drives every sink itself, and a propagated
# clock would carry that one net's delay as skew. Clocks stay ideal then.
set block [ord::get_db_block]
set tree_built 1
foreach port {core_clk lane_clk} {
    set net [[$block findBTerm $port] getNet]
    if {[llength [$net getITerms]] > 16} {
        set tree_built 0
    }
}
if {[info exists ::env(DSK_CLOCKS)]} {
    set tree_built [expr {$::env(DSK_CLOCKS) eq "propagated"}]
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    set clocks "ideal, no clock tree yet"
}
puts "INFO  parasitics $parasitics, clocks $clocks"

# ---- Gray buses ------------------------------------------------------------

# Latest arrival of a clock's rising edge at a register clock pin. An
# ideal clock arrives at 0, though the pin's own arrival carries the
# clock net's delay.
proc clock_arrival {pin clock} {
    if {![get_property [get_clocks $clock] is_propagated]} {
        return 0.0
    }
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name]} {
            continue
        }
        if {$name eq $clock} {
            set time [sta::time_sta_ui [$path arrival]]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    $paths finish
    return $latest
}

proc data_pin {cell} {
    return [get_pins -of_objects $cell -filter "direction==input&&is_register_clock==0"]
}

# A bus is every dsk_sync instance with more than one first-stage flop. A
# first-stage flop is one whose data comes from outside the synchronizer.
# Path objects do not outlive the next query, so each bit's figures are
# taken at once.
proc bit_timing {pin} {
    set found [find_timing_paths -to $pin -path_delay max]
    if {![llength $found]} {
        give_up "no timed path to [get_full_name $pin]"
    }
    set path    [lindex $found 0]
    set start   [get_property $path startpoint]
    set launch  [get_name [get_property $path startpoint_clock]]
    set capture [get_name [get_property $path endpoint_clock]]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    # A port starts the lane reset's synchronizer, which is no bus
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
        return [list [get_full_name $start] $launch $capture "" $arrival]
    }
    set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock==1"]
    set clock_time [clock_arrival $clock_pin $launch]
    return [list [get_full_name [get_cells -of_objects $start]] $launch $capture $clock_time $arrival]
}

set buses {}
set others {}
set syncs 0
foreach modinst [$block getModInsts] {
    set module [$modinst getMaster]
    if {![string match {dsk_sync$*} [$module getName]] && [$module getName] ne "dsk_sync"} {
        continue
    }
    incr syncs
    set path [$modinst getHierarchicalName]
    set bits {}
    foreach inst [$module getInsts] {
        set cell [get_cells [$inst getName]]
        if {![llength [get_pins -of_objects $cell -filter "is_register_clock==1"]]} {
            continue
        }
        set bit [bit_timing [data_pin $cell]]
        if {[string first "$path/" [lindex $bit 0]] != 0} {
            lappend bits $bit
        }
    }
    if {[llength $bits] < 2} {
        continue
    }
    # Pointer buses come from a Gray register. Synthesis may merge a Gray
    # MSB with the binary one, so one bit named *gray* is enough.
    set sources [lmap bit $bits {lindex $bit 0}]
    if {[llength [lsearch -all -glob $sources *gray*]]} {
        foreach bit $bits {
            if {[lindex $bit 3] eq "" || [lindex $bit 4] eq ""} {
                give_up "no launch clock or arrival for [lindex $bit 0]"
            }
        }
        dict set buses $path $bits
    } else {
        regsub {\[.*} [lindex $sources 0] "" register
        lappend others "$path ([llength $bits] bits from $register)"
    }
}
puts "INFO  $syncs dsk_sync instances, [dict size $buses] Gray buses"
foreach other $others {
    puts "INFO  not a pointer bus: $other"
}
if {!$syncs} {
    give_up "no dsk_sync instance in the database's hierarchy"
}

# ---- Delay and spread ------------------------------------------------------

set directions {}
foreach path [dict keys $buses] {
    puts ""
    puts "Bus $path"
    puts [format "  %-44s %-10s %10s %10s %10s" "Source register" "Launch" "Clock ps" "Delay ps" "Arrival ps"]
    set arrivals {}
    set delays {}
    foreach bit [dict get $buses $path] {
        lassign $bit start launch capture clock_time arrival
        set delay [expr {$arrival - $clock_time}]
        lappend arrivals $arrival
        lappend delays $delay
        puts [format "  %-44s %-10s %10.1f %10.1f %10.1f" $start $launch $clock_time $delay $arrival]
    }
    dict lappend directions "$launch to $capture" $path
    set worst [tcl::mathfunc::max {*}$delays]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    verdict "delay $path" [expr {$worst <= $delay_limit}] \
        [format "%.1f ps worst of %d bits, at most %.0f" $worst [llength $delays] $delay_limit]
    verdict "spread $path" [expr {$spread <= $spread_limit}] \
        [format "%.1f ps, at most %.0f" $spread $spread_limit]
}

# Write pointer into core_clk and read count into lane_clk
puts ""
foreach direction {"lane_clk to core_clk" "core_clk to lane_clk"} {
    set found [expr {[dict exists $directions $direction] ? [dict get $directions $direction] : {}}]
    verdict "bus $direction" [expr {[llength $found] > 0}] "found: $found"
}

if {$failures} {
    puts "check_gray_bus: $failures failed"
    exit 1
}
puts "check_gray_bus: all passed"
