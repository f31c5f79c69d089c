# ==========================================================================
# check_converter.tcl
# Converter capture: hold cells, port slack, lane clock arrivals
# ==========================================================================

# Run as: sta -exit -no_init scripts/check_converter.tcl, from the
# project's root, with DSK_TOP_NETLIST, DSK_LANE_NETLIST,
# DSK_TOP_PARASITICS and DSK_LANE_PARASITICS set as for the flat checks,
# and DSK_MAX_HOLD_CELLS, the most hold-delay cells that the converter
# paths of both levels may carry. DSK_CASE names a Tcl file that is
# sourced after the SDC, to show a fault.

set lanes {u_lane_xi u_lane_xq u_lane_yi u_lane_yq}
set failures 0

proc give_up {message} {
    puts "FAIL  check_converter cannot run: $message"
    exit 1
}

foreach name {DSK_TOP_NETLIST DSK_LANE_NETLIST DSK_TOP_PARASITICS DSK_LANE_PARASITICS DSK_MAX_HOLD_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set sdc constraints/dsk_top_func.sdc
foreach path [list $::env(DSK_TOP_NETLIST) $::env(DSK_LANE_NETLIST) $sdc] {
    if {![file exists $path]} {
        give_up "no file $path"
    }
}

source [file join [file dirname [info script]] flat_load.tcl]

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    give_up "$sdc: $message"
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] flat_budget.tcl]
if {[info exists ::env(DSK_CASE)] && [catch {source $::env(DSK_CASE)} message]} {
    give_up "$::env(DSK_CASE): $message"
}

# ---- Converter paths -------------------------------------------------------

# Each converter bit runs from its port through buffers and delay cells to
# one capture register, and on from that register to a regfile's write
# data. A buffer or delay cell on the way counts at the top or in a lane by
# its name. The one buffer that each level puts at its port (input<n>) is
# the port's own, unless hold repair has made it an HB delay cell (run T9's
# top: all 516), which then counts as hold delay like every other buffer
# there. The inverter behind a scan flop's QN is logic.

proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
            lappend cells $cell
        }
    }
    return $cells
}

proc level_of {name} {
    if {[regexp {^(u_lane_(xi|xq|yi|yq))/} $name]} {
        return lane
    }
    return top
}

set ports [get_ports {adc*_data[*] adc*_valid}]
if {[llength $ports] != 516} {
    give_up "[llength $ports] converter ports, 516 expected"
}

set counts [dict create]
set areas  [dict create]
set masters [dict create]
set capture_registers {}
foreach section {port word} {
    foreach level {top lane} {
        dict set counts $section $level 0
        dict set areas $section $level 0.0
    }
}

proc count_cells {section cells} {
    foreach cell $cells {
        set name [get_full_name $cell]
        set ref  [get_property $cell ref_name]
        if {![regexp {^(BUF|HB)} $ref]} {
            continue
        }
        set local [lindex [split $name /] end]
        if {$section eq "port" && [string match input* $local] && [string match BUF* $ref]} {
            continue
        }
        set level [level_of $name]
        dict set ::counts $section $level [expr {[dict get $::counts $section $level] + 1}]
        dict set ::areas $section $level \
            [expr {[dict get $::areas $section $level] + [get_property [get_lib_cells -of_objects $cell] area]}]
        dict incr ::masters $ref
    }
}

# Port to capture register, the worst hold path into each register at FF
set paths [find_timing_paths -path_delay min -from $ports -scenes fast \
    -group_path_count 2000 -endpoint_path_count 1]
foreach path $paths {
    set end [get_property $path endpoint]
    count_cells port [path_cells $path]
    set register [get_cells -of_objects $end]
    dict set capture_registers [get_full_name $register] $register
}
if {[dict size $capture_registers] != 516} {
    give_up "converter ports reach [dict size $capture_registers] registers, 516 expected"
}

# Capture register to the regfile's write data
set word_pins {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64" *] {
    lappend word_pins {*}[get_pins -of_objects $cell -filter "name =~ wdata_in*"]
}
set paths [find_timing_paths -path_delay min -from [dict values $capture_registers] \
    -to $word_pins -scenes fast -group_path_count 2000 -endpoint_path_count 1]
foreach path $paths {
    count_cells word [path_cells $path]
}
set word_ends [llength $paths]
if {$word_ends != 512} {
    give_up "$word_ends regfile write data pins reached from the capture registers, 512 expected"
}

puts [format "      %-28s %8s %10s %8s %10s" "Hold-delay cells" "Top" "Top um2" "Lanes" "Lanes um2"]
set total 0
foreach section {port word} label {{port to capture} {capture to regfile}} {
    puts [format "      %-28s %8d %10.2f %8d %10.2f" $label \
        [dict get $counts $section top] [dict get $areas $section top] \
        [dict get $counts $section lane] [dict get $areas $section lane]]
    incr total [expr {[dict get $counts $section top] + [dict get $counts $section lane]}]
}
puts -nonewline "      By cell:"
dict for {ref count} $masters {
    puts -nonewline " $ref $count"
}
puts ""

# ---- Port slack ------------------------------------------------------------

# Setup at SS, then hold at FF and SS from the port's edge
proc port_slack {delay corner} {
    set path [lindex [find_timing_paths -path_delay $delay -from $::ports -scenes $corner -group_path_count 1] 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

set slacks [list setup slow [port_slack max slow]]
port_hold_budget fast
lappend slacks hold fast [port_slack min fast]
port_hold_budget slow
lappend slacks hold slow [port_slack min slow]
foreach {check corner result} $slacks {
    lassign $result slack start end
    puts [format "      Converter %-5s %-5s %8.1f ps  %s -> %s" $check $corner $slack $start $end]
    if {$slack < 0} {
        puts "FAIL  converter $check at $corner: [format %.1f $slack] ps"
        incr failures
    }
}

# ---- Lane clock arrivals ---------------------------------------------------

# Late rise arrival from the block's port at the capture registers, the
# other registers of each lane clock and the regfiles' write clocks
sta::worst_slack_cmd max
puts [format "      %-10s %-6s %-10s %6s %10s %10s %10s" Clock Corner Sinks Count "Least ps" "Mean ps" "Most ps"]
for {set t 0} {$t < 4} {incr t} {
    set lane [lindex $lanes $t]
    set groups [dict create capture {} write {} regfile {}]
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64" *] {
        if {[string match $lane/* [get_full_name $cell]]} {
            dict lappend groups regfile [get_pins -of_objects $cell -filter "name == wclk"]
        }
    }
    foreach pin [sta::all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $lane/* $name] || [string match */u_regfile/* $name]} {
            continue
        }
        set register [get_full_name [get_cells -of_objects $pin]]
        set group [expr {[dict exists $capture_registers $register] ? "capture" : "write"}]
        dict lappend groups $group $pin
    }
    foreach corner {slow fast} {
        dict for {group pins} $groups {
            set times {}
            foreach pin $pins {
                set vertex [lindex [$pin vertices] 0]
                # The regfiles write on the clock's fall
                dict for {key time} [::clock_arrival::edges $vertex rise max] {
                    if {[lrange $key 0 1] eq [list lane_clk$t $corner]} {
                        lappend times [sta::time_sta_ui $time]
                    }
                }
            }
            if {![llength $times]} {
                give_up "no arrival of lane_clk$t at the $group sinks of $lane at $corner"
            }
            set sorted [lsort -real $times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts [format "      %-10s %-6s %-10s %6d %10.1f %10.1f %10.1f" lane_clk$t $corner $group \
                [llength $times] [lindex $sorted 0] $mean [lindex $sorted end]]
        }
    }
}

# ---- Bar -------------------------------------------------------------------

puts ""
if {$total > $::env(DSK_MAX_HOLD_CELLS)} {
    puts "FAIL  converter hold cells: $total over $::env(DSK_MAX_HOLD_CELLS)"
    incr failures
} else {
    puts "PASS  converter hold cells: $total, at most $::env(DSK_MAX_HOLD_CELLS)"
}
if {$failures} {
    puts "check_converter: $failures failed"
    exit 1
}
puts "check_converter: converter paths within their bars"
