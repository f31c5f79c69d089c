# ==========================================================================
# ci_checks.tcl
# Constraints, macros and supplies of a placed level
# ==========================================================================

# Run as: openroad -exit -no_init flow/scripts/ci_checks.tcl, with DSK_LEVEL
# and DSK_ODB set. The level's functional SDC is read as sign-off reads it.

set level $::env(DSK_LEVEL)
set libs  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    read_liberty $libs/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach lib $::env(DSK_MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(DSK_ODB)
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS  $name  $detail"
    } else {
        puts "FAIL  $name  $detail"
        incr ::failures
    }
}

# ---- Constraints that match nothing ----------------------------------------

# Each object query of the SDC must find something, so the queries are
# wrapped for the read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command dsk_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [dsk_COMMAND {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc constraints/${level}_func.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ""
    rename dsk_$command $command
}
verdict "constraints matched" [expr {![llength $unmatched]}] "unmatched: $unmatched"

# ---- Unconstrained endpoints -----------------------------------------------

# Registers without a clock count as unconstrained too
set problems [sta::check_timing_cmd 0 0 0 1 1 0 0]
foreach problem $problems {
    puts "      [lindex $problem 0] [lrange $problem 1 5]"
}
verdict "constrained endpoints" [expr {![llength $problems]}] "[llength $problems] kinds of problem"

# ---- Macros ----------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set ok [expr {[$inst getPlacementStatus] in {FIRM LOCKED} \
        && [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
        && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax] \
        && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    foreach other $macros {
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] \
            && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            set ok 0
        }
    }
    if {!$ok} {
        lappend illegal [$inst getName]
    }
    lappend macros $inst
}
verdict "macros legal" [expr {[llength $macros] > 0 && ![llength $illegal]}] \
    "[llength $macros] macros, illegal: $illegal"

# ---- Supplies --------------------------------------------------------------

# Global placement leaves cells off their rows, so the grid is checked as
# in floorplanning and each cell's supply pins by their nets.
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
verdict "supply pins connected" [expr {![llength $loose]}] "[llength $loose] loose [lrange $loose 0 4]"
# The top has no supply pins, since its pads feed M9 from above
foreach net {VDD VSS} {
    set options [expr {[llength [[$block findNet $net] getBTerms]] ? {} : {-dont_require_terminals}}]
    set failed [catch {check_power_grid -net $net -floorplanning {*}$options} message]
    verdict "grid $net" [expr {!$failed}] [expr {$failed ? $message : "check_power_grid clean"}]
}

if {$failures} {
    puts "ci_checks: $failures failed"
    exit 1
}
puts "ci_checks: all passed"
