# ==========================================================================
# lane_clock_phase.tcl
# Lane clock duty-cycle slack, lane alone and flat
# ==========================================================================

# Run as: sta -exit -no_init scripts/lane_clock_phase.tcl, from the
# project's root. A session times one waveform of the lane clocks, whose
# high phase DSK_PHASE_HIGH gives in percent of the period, at the level
# DSK_PHASE_LEVEL (lane or flat) under the level's functional SDC
# DSK_PHASE_SDC, and writes its figures to DSK_PHASE_OUT. The lane alone
# reads DSK_LANE_NETLIST and DSK_LANE_PARASITICS at the corner
# DSK_PHASE_CORNER (slow or fast). Flat also reads DSK_TOP_NETLIST and
# DSK_TOP_PARASITICS, as the flat checks do, and times both corners. With
# DSK_PHASE_LEVEL=table the script prints the datasheet's table from the
# figures of the levels DSK_PHASE_LEVELS in the folder DSK_PHASE_DIR.

set lanes  {u_lane_xi u_lane_xq u_lane_yi u_lane_yq}
set period 889.0

proc give_up {message} {
    puts "FAIL  lane_clock_phase cannot run: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
    return $::env($name)
}

# ==========================================================================
# Table
# ==========================================================================

# Rows as in the datasheet: title, check, phase that it reads, corner
set rows {
    {"Setup into the regfiles"  setup         high slow}
    {"Setup into the regfiles"  setup         high fast}
    {"Hold into the regfiles"   hold          low  fast}
    {"Hold into the regfiles"   hold          low  slow}
    {"Register pulse width"     register_high high slow}
    {"Register pulse width"     register_low  low  slow}
    {"Capture gate pulse width" gate_high     high slow}
    {"Capture gate pulse width" gate_low      low  slow}
}

# The end of the range is where a check is tightest: a 45% high phase for
# a check on the high phase, 55% (a 45% low phase) for one on the low phase
set end_percent {high 45 low 55}

# The slack must move with the phase picosecond for picosecond, so that
# the phase of zero slack can be read from the end of the range (ps)
set step_tolerance 0.5

proc print_table {directory levels} {
    set results {}
    foreach level $levels {
        set files [glob -nocomplain $directory/${level}_*.txt]
        if {![llength $files]} {
            give_up "no results of $level in $directory"
        }
        foreach file $files {
            set handle [open $file]
            foreach line [split [read $handle] \n] {
                if {[regexp {^RESULT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(.*)$} $line \
                         -> found check corner percent slack where]} {
                    dict set results $found $check $corner $percent [list $slack $where]
                }
            }
            close $handle
        }
    }

    set failures 0
    set columns {}
    foreach level $levels {
        lappend columns "[string totitle $level] at 50%" "[string totitle $level] at end"
    }
    set header [format "%-26s %-6s %-7s" Check Phase Corner]
    foreach column $columns {
        append header [format " %-12s" $column]
    }
    puts "$header  Zero slack at"
    set notes {}
    foreach row $::rows {
        lassign $row title check phase corner
        set end [dict get $::end_percent $phase]
        set line [format "%-26s %-6s %-7s" $title $phase [dict get {slow SS fast FF} $corner]]
        set tightest {}
        foreach level $levels {
            foreach percent [list 50 $end] {
                if {![dict exists $results $level $check $corner $percent]} {
                    give_up "no $check $corner $percent% result of $level"
                }
            }
            lassign [dict get $results $level $check $corner 50] middle middle_at
            lassign [dict get $results $level $check $corner $end] edge edge_at
            append line [format " %-12s %-12s" [format "%.1f ps" $middle] [format "%.1f ps" $edge]]
            set step [expr {$middle - $edge}]
            set expected [expr {abs($end - 50) * $::period / 100.0}]
            if {abs($step - $expected) > $::step_tolerance} {
                lappend notes [format "FAIL  %s %s %s %s: slack moved %.2f ps between 50%% and %d%%, not %.2f ps" \
                    $level $check $phase $corner $step $end $expected]
                incr failures
            } else {
                lappend notes [format "INFO  %s %s %s %s: step %.2f ps, worst at 50%% %s, at %d%% %s" \
                    $level $check $phase $corner $step $middle_at $end $edge_at]
            }
            if {$tightest eq "" || $edge < $tightest} {
                set tightest $edge
            }
        }

        # Phase of zero slack, given as the phase that the check reads
        # and as the duty cycle (high phase in percent)
        set end_phase [expr {(50 - abs($end - 50)) * $::period / 100.0}]
        set zero [expr {$end_phase - $tightest}]
        set duty [expr {$phase eq "high" ? $zero : $::period - $zero}]
        append line [format "  %s %.1f ps (%.1f%%)" $phase $zero [expr {100.0 * $duty / $::period}]]
        puts $line
    }
    puts ""
    foreach note $notes {
        puts $note
    }
    return $failures
}

set level [setting DSK_PHASE_LEVEL]
if {$level eq "table"} {
    set failures [print_table [setting DSK_PHASE_DIR] [setting DSK_PHASE_LEVELS]]
    if {$failures} {
        puts "lane_clock_phase: $failures checks do not follow the phase"
        exit 1
    }
    exit 0
}
if {$level ni {lane flat}} {
    give_up "DSK_PHASE_LEVEL is $level, not lane, flat or table"
}

# ==========================================================================
# Inputs
# ==========================================================================

set started [clock seconds]
set percent [setting DSK_PHASE_HIGH]
if {![string is double -strict $percent] || $percent <= 0 || $percent >= 100} {
    give_up "DSK_PHASE_HIGH is $percent, not a percentage"
}
set sdc [setting DSK_PHASE_SDC]
set out [setting DSK_PHASE_OUT]
set netlists [list [setting DSK_LANE_NETLIST] $sdc]
setting DSK_LANE_PARASITICS
if {$level eq "flat"} {
    lappend netlists [setting DSK_TOP_NETLIST]
    setting DSK_TOP_PARASITICS
    set corners {slow fast}
} else {
    set corners [list [setting DSK_PHASE_CORNER]]
    if {$corners ni {slow fast}} {
        give_up "DSK_PHASE_CORNER is $corners, not slow or fast"
    }
}
foreach path $netlists {
    if {![file exists $path]} {
        give_up "no file $path"
    }
}

# ---- Waveform --------------------------------------------------------------

# The SDCs time 45% to 55% with a 45% waveform and a late source latency
# on the fall. The copy has a plain waveform of the phase asked for and no
# latency on the fall, and it must find exactly the text it replaces.
set handle [open $sdc]
set text [read $handle]
close $handle
set factor [format %.4f [expr {$percent / 100.0}]]
set found [regsub -all -line {^(\s*)set lane_phase \[expr \{0\.45 \* \$period\}\]\s*$} $text \
    "\\1set lane_phase \[expr {$factor * \$period}\]" text]
if {$found != 1} {
    give_up "$sdc: $found lines 'set lane_phase \[expr {0.45 * \$period}\]', 1 expected"
}
set found [regsub -all -line {^\s*set_clock_latency -source -fall .*$} $text {} text]
if {$found != 2} {
    give_up "$sdc: $found lines 'set_clock_latency -source -fall', 2 expected (early and late)"
}
set plain_sdc [file rootname $out].sdc
file mkdir [file dirname $out]
set handle [open $plain_sdc w]
puts -nonewline $handle $text
close $handle

# ---- Parasitics' divider ---------------------------------------------------

proc spef_divider {path} {
    if {![file exists $path]} {
        give_up "no parasitics $path"
    }
    set handle [open $path]
    for {set count 0} {$count < 40 && [gets $handle line] >= 0} {incr count} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            close $handle
            return $divider
        }
    }
    close $handle
    give_up "$path has no *DIVIDER line in its header"
}

set spefs {}
foreach name [expr {$level eq "flat" ? {DSK_TOP_PARASITICS DSK_LANE_PARASITICS} : {DSK_LANE_PARASITICS}}] {
    set path $::env($name)
    if {[file isdirectory $path]} {
        lappend spefs $path/slow.spef $path/fast.spef
    } else {
        lappend spefs $path
    }
}
set dividers [lsort -unique [lmap path $spefs {spef_divider $path}]]
if {[llength $dividers] != 1} {
    give_up "the parasitics differ in their divider ($dividers)"
}
sta::set_path_divider $dividers

# ==========================================================================
# Design
# ==========================================================================

if {$level eq "flat"} {
    # A parasitic set shared by both corners gives the fast corner the slow
    # corner's pin loads (7.9 ps more setup at FF on the lane than a session
    # of its own). Each corner reads the file through a link of its own, so
    # that it is a set of its own whichever loader reads it.
    foreach name {DSK_TOP_PARASITICS DSK_LANE_PARASITICS} {
        set path $::env($name)
        if {[file isdirectory $path]} {
            continue
        }
        set folder [file rootname $out]_[string tolower [lindex [split $name _] 1]]
        file mkdir $folder
        foreach corner {slow fast} {
            file delete $folder/$corner.spef
            file link -symbolic $folder/$corner.spef [file normalize $path]
        }
        set ::env($name) $folder
    }
    source [file join [file dirname [info script]] flat_load.tcl]
    set clock_of {}
    for {set t 0} {$t < 4} {incr t} {
        dict set clock_of [lindex $lanes $t] lane_clk$t
    }
} else {
    set corner [lindex $corners 0]
    set tag    [dict get {slow SS fast FF} $corner]
    set libs   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set liberty {}
    foreach flavour {LVT RVT SLVT} {
        lappend liberty \
            $libs/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
            $libs/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
            $libs/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
            $libs/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
            $libs/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    # Typical view only, for every corner
    lappend liberty $libs/fakeregfile_64x64.lib
    if {[catch {
        foreach file $liberty {
            read_liberty $file
        }
        read_verilog $::env(DSK_LANE_NETLIST)
        link_design dsk_lane
        read_spef -name lane_$corner $::env(DSK_LANE_PARASITICS)
        define_scene $corner -liberty $liberty -spef lane_$corner
    } message]} {
        give_up $message
    }
    set clock_of [dict create {} lane_clk]
}

set ::clock_tree_built 1
if {[catch {read_sdc $plain_sdc} message]} {
    give_up "$plain_sdc: $message"
}
set_propagated_clock [all_clocks]

set high_phase [expr {$percent * $period / 100.0}]
dict for {lane clock} $clock_of {
    set found [sta::find_clock $clock]
    if {$found eq "NULL" || $found eq ""} {
        give_up "no clock $clock"
    }
    set clock_period [sta::time_sta_ui [$found period]]
    set fall [sta::time_sta_ui [$found time fall]]
    if {abs($clock_period - $period) > 0.01 || abs($fall - $high_phase) > 0.01} {
        give_up "$clock has a period of $clock_period ps and falls at $fall ps, not $period ps and $high_phase ps"
    }
}
puts [format "INFO  %s, high phase %.2f ps (%s%%), corners %s, constraints %s" $level $high_phase \
    $percent $corners $plain_sdc]

# Instances of a lane, by the lane's prefix (empty for the lane alone)
proc in_lane {lane name} {
    return [expr {$lane eq "" || [string match $lane/* $name]}]
}

proc lane_label {lane} {
    return [expr {$lane eq "" ? "lane" : $lane}]
}

# ==========================================================================
# Setup and hold into the regfiles
# ==========================================================================

# The write pins take the word, address and enable on the lane clock's
# fall, through the inverter ahead of wclk. wmask_in is tied and has no
# path, which leaves 142 timed pins in each lane.
set write_pins_timed 142

proc regfile_slack {lane clock delay corner} {
    set pins {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64" *] {
        if {[in_lane $lane [get_full_name $cell]]} {
            lappend pins {*}[get_pins -of_objects $cell -filter "name =~ w*_in*"]
        }
    }
    if {![llength $pins]} {
        give_up "no regfile write pins in [lane_label $lane]"
    }
    set paths [find_timing_paths -to $pins -path_delay $delay -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1]
    set worst {}
    set count 0
    foreach path $paths {
        set end_clock [get_property $path endpoint_clock]
        if {$end_clock eq "" || [get_name $end_clock] ne $clock} {
            continue
        }
        incr count
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$count != $::write_pins_timed} {
        give_up "[lane_label $lane] $corner: $count regfile write pins timed on $clock, $::write_pins_timed expected"
    }
    return $worst
}

# One line per figure: level, check, corner, high phase, slack, worst pin
proc write_results {out results} {
    set handle [open $out w]
    dict for {check by_corner} $results {
        dict for {corner worst} $by_corner {
            set line [format "RESULT %s %s %s %s %.2f %s" $::level $check $corner $::percent {*}$worst]
            puts $handle $line
            puts $line
        }
    }
    close $handle
    puts "INFO  $out written after [expr {[clock seconds] - $::started}] s"
}

set results {}
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        set worst {}
        dict for {lane clock} $clock_of {
            lassign [regfile_slack $lane $clock $delay $corner] slack pin
            puts [format "INFO  %-9s %-5s %-4s %8.2f ps  %s" [lane_label $lane] $check $corner $slack $pin]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $pin]
            }
        }
        dict set results $check $corner $worst
    }
}

# ==========================================================================
# Pulse widths
# ==========================================================================

# Pulse widths are read at SS alone
if {"slow" ni $corners} {
    write_results $out $results
    exit 0
}
set corner slow
set scenes [get_scenes $corner]
sta::worst_slack_cmd max

# Late and early latency of each edge at a pin, from its edge (ps)
proc latencies {pin clock corner} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach {edge side} {rise max rise min fall max fall min} {
        set key [list $clock $corner $edge]
        set times [::clock_arrival::edges $vertex $edge $side]
        if {![dict exists $times $key]} {
            return {}
        }
        dict set found $edge $side [sta::time_sta_ui [dict get $times $key]]
    }
    return $found
}

# Width of the high and the low phase at a pin, as the timer computes it
# for a register: the open edge late, the close edge early, plus a
# reconvergence credit. Both edges take the same path up to the pin, and
# the credit is the lesser of the two edges' spread from early to late
# there. It also returns the credit.
proc widths {times high_phase} {
    set rise_spread [expr {[dict get $times rise max] - [dict get $times rise min]}]
    set fall_spread [expr {[dict get $times fall max] - [dict get $times fall min]}]
    set credit [expr {min($rise_spread, $fall_spread)}]
    set high [expr {$high_phase + [dict get $times fall min] - [dict get $times rise max] + $credit}]
    set low  [expr {$::period - $high_phase + [dict get $times rise min] - [dict get $times fall max] + $credit}]
    return [list $high $low $credit]
}

# ---- Liberty pulse widths ---------------------------------------------------

proc group_end {text open} {
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return $index
                }
            }
        }
    }
    return -1
}

# Tables of a cell's min_pulse_width groups on pin CLK: {rise|fall {index values} ...}
proc pulse_tables {file cell} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        give_up "$file: time unit is not 1ps"
    }
    set pattern [format {\n\s*cell\s*\(\s*"?%s"?\s*\)\s*\{} $cell]
    if {![regexp -indices $pattern $text span]} {
        give_up "$file has no cell $cell"
    }
    set open [lindex $span 1]
    set body [string range $text $open [group_end $text $open]]
    set tables {}
    foreach span [regexp -all -inline -indices {timing\s*\(\s*\)\s*\{} $body] {
        set start [lindex $span 1]
        set group [string range $body $start [group_end $body $start]]
        if {![regexp {timing_type\s*:\s*"?min_pulse_width"?\s*;} $group]
            || ![regexp {related_pin\s*:\s*"CLK"} $group]} {
            continue
        }
        foreach {all edge index values} [regexp -all -inline \
            {(rise|fall)_constraint\s*\([^)]*\)\s*\{\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*values\s*\(\s*\\?\s*"([^"]*)"} \
            $group] {
            set index  [lmap value [split $index ,] {string trim $value}]
            set values [lmap value [split $values ,] {string trim $value}]
            if {[llength $index] != [llength $values] || [llength $index] < 2} {
                give_up "$file $cell: min_pulse_width table of [llength $values] values on [llength $index] slews"
            }
            lappend tables $edge [list $index $values]
        }
    }
    if {![llength $tables]} {
        give_up "$file $cell: no min_pulse_width table on CLK"
    }
    return $tables
}

# Linear in the slew, extrapolated beyond the table as the timer does
proc table_value {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    set at 1
    while {$at < $last && $slew > [lindex $index $at]} {
        incr at
    }
    set x0 [lindex $index [expr {$at - 1}]]
    set x1 [lindex $index $at]
    set y0 [lindex $values [expr {$at - 1}]]
    set y1 [lindex $values $at]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc late_slew {pin edge scenes} {
    set vertex [lindex [$pin vertices] 0]
    set text [$vertex slew_scenes_string $edge $scenes max 0 3]
    if {![string is double -strict $text]} {
        give_up "no $edge slew at [get_full_name $pin] ($text)"
    }
    return $text
}

# Largest min_pulse_width requirement of a cell's CLK pin at SS, over its
# conditional groups, for the edge that opens the pulse at the given slew
proc required_width {cell edge slew} {
    set ref [get_property $cell ref_name]
    if {![dict exists $::pulse_tables $ref]} {
        set file {}
        foreach lib_cell [get_lib_cells */$ref] {
            set path [get_property [get_property $lib_cell library] filename]
            if {[string match *_SS_* [file tail $path]]} {
                set file $path
                break
            }
        }
        if {$file eq ""} {
            give_up "no SS Liberty of $ref"
        }
        dict set ::pulse_tables $ref [pulse_tables $file $ref]
    }
    set required {}
    foreach {table_edge table} [dict get $::pulse_tables $ref] {
        if {$table_edge eq $edge} {
            set value [table_value $table $slew]
            if {$required eq "" || $value > $required} {
                set required $value
            }
        }
    }
    if {$required eq ""} {
        give_up "$ref has no $edge min_pulse_width table on CLK"
    }
    return $required
}

set pulse_tables {}

# ---- Registers -------------------------------------------------------------

# Clock pins of each lane's registers on its lane clock, without the
# regfiles, whose view has no pulse width
set registers {}
foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[get_property [$pin instance] ref_name] eq "fakeregfile_64x64"} {
        continue
    }
    dict for {lane clock} $clock_of {
        if {[in_lane $lane $name]} {
            set times [latencies $pin $clock $corner]
            if {[llength $times]} {
                dict set registers $lane $name $times
            }
            break
        }
    }
}

# OpenSTA leaves out every pulse width check of a clock that starts a
# path exception, and the lane's SDC bounds its clock crossings with such
# exceptions. They are removed here, after setup and hold, because they
# concern paths between clocks alone.
set clocks [lmap clock [all_clocks] {get_name $clock}]
dict for {lane clock} $clock_of {
    foreach other $clocks {
        if {$other ne $clock} {
            unset_path_exceptions -from [get_clocks $clock] -to [get_clocks $other]
            unset_path_exceptions -from [get_clocks $other] -to [get_clocks $clock]
        }
    }
}

sta::redirect_string_begin
report_check_types -min_pulse_width -max_count 10000000 -scenes $scenes
set report [sta::redirect_string_end]
set timer {}
foreach line [split $report \n] {
    if {[regexp {^(\S+) \((high|low)\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line \
             -> name phase required actual slack]} {
        dict set timer $name $phase [list $required $actual $slack]
    }
}

# Each register's slack against its larger requirement, and a check of
# the width computation above against the timer's widths
set width_tolerance 0.1
set largest_miss 0.0
set largest_miss_at none
set largest_raise 0.0
set largest_raise_at none
dict for {lane clock} $clock_of {
    if {![dict exists $registers $lane]} {
        give_up "no register of [lane_label $lane] on $clock"
    }
    set count 0
    foreach phase {high low} {
        set least($phase) {}
    }
    dict for {name times} [dict get $registers $lane] {
        lassign [widths $times $high_phase] computed(high) computed(low)
        foreach phase {high low} {
            if {![dict exists $timer $name $phase]} {
                give_up "the timer has no $phase pulse width check at $name"
            }
            lassign [dict get $timer $name $phase] required actual slack
            set miss [expr {abs($actual - $computed($phase))}]
            if {$miss > $largest_miss} {
                set largest_miss $miss
                set largest_miss_at "$name $phase"
            }

            # The timer takes the smaller of a register's conditional
            # requirements, up to 7 ps below the larger, so the larger is
            # applied here.
            set pin [lindex [get_pins $name] 0]
            set edge [dict get {high rise low fall} $phase]
            set largest [required_width [$pin instance] $edge [late_slew $pin $edge $scenes]]
            if {$largest - $required > $largest_raise} {
                set largest_raise [expr {$largest - $required}]
                set largest_raise_at "$name $phase"
            }
            set slack [expr {$actual - max($required, $largest)}]
            if {$least($phase) eq "" || $slack < [lindex $least($phase) 0]} {
                set least($phase) [list $slack $name]
            }
        }
        incr count
    }
    foreach phase {high low} {
        lassign $least($phase) slack name
        puts [format "INFO  %-9s register %-4s %8.2f ps  %s (%d registers on %s)" [lane_label $lane] \
            $phase $slack $name $count $clock]
        set key register_$phase
        if {![dict exists $results $key slow] || $slack < [lindex [dict get $results $key slow] 0]} {
            dict set results $key slow $least($phase)
        }
    }
}
puts [format "INFO  computed widths off the timer's by %.3f ps at most (%s)" $largest_miss $largest_miss_at]
if {$largest_miss > $width_tolerance} {
    give_up [format "computed widths off the timer's by %.3f ps at %s" $largest_miss $largest_miss_at]
}
puts [format "INFO  register requirements raised over the timer's by %.2f ps at most (%s)" \
          $largest_raise $largest_raise_at]

# ---- Capture gates ---------------------------------------------------------

# The timer checks no pulse width at an ICG's clock pin, so each capture
# gate's widths are computed from its clock pin's latencies as for the
# registers, where the computation matches the timer. The required width
# is the ICG Liberty's min_pulse_width table at SS, read at the late slew
# of the edge that opens the pulse (rise for high, fall for low). The
# largest of its conditional groups is taken, which is the enabled gate's.

dict for {lane clock} $clock_of {
    set gates 0
    foreach phase {high low} {
        set least($phase) {}
    }
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
        set name [get_full_name $cell]
        if {![in_lane $lane $name]} {
            continue
        }
        set pin [get_pins $name/CLK]
        set times [latencies $pin $clock $corner]
        if {![llength $times]} {
            continue
        }
        set ref [get_property $cell ref_name]
        lassign [widths $times $high_phase] width(high) width(low) credit
        foreach {phase edge} {high rise low fall} {
            set slew [late_slew $pin $edge $scenes]
            set required [required_width $cell $edge $slew]
            set slack [expr {$width($phase) - $required}]
            puts [format "INFO  %-9s gate %-4s %8.2f ps  %s %s: width %.2f with %.2f of credit, %s slew %.2f, required %.2f" \
                [lane_label $lane] $phase $slack $name $ref $width($phase) $credit $edge $slew $required]
            if {$least($phase) eq "" || $slack < [lindex $least($phase) 0]} {
                set least($phase) [list $slack $name]
            }
        }
        incr gates
    }
    if {!$gates} {
        give_up "no clock gate of [lane_label $lane] on $clock"
    }
    foreach phase {high low} {
        set key gate_$phase
        if {![dict exists $results $key slow] || [lindex $least($phase) 0] < [lindex [dict get $results $key slow] 0]} {
            dict set results $key slow $least($phase)
        }
    }
}

# ==========================================================================
# Results
# ==========================================================================

write_results $out $results
