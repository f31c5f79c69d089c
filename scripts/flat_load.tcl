# ==========================================================================
# flat_load.tcl
# Both levels' netlists and parasitics for flat checks
# ==========================================================================

# Sourced by the flat checks after they define give_up and lanes and check
# DSK_TOP_NETLIST, DSK_LANE_NETLIST, DSK_TOP_PARASITICS and
# DSK_LANE_PARASITICS.

# ---- Libraries and netlists ------------------------------------------------

set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
    set liberty($corner) {}
    foreach flavour {LVT RVT SLVT} {
        lappend liberty($corner) \
            $libs/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
            $libs/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
            $libs/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
            $libs/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
            $libs/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    # The memories have a typical view only, which serves both corners
    lappend liberty($corner) $libs/fakeregfile_64x64.lib $libs/fakeram7_128x64.lib
}
if {[catch {
    foreach file [lsort -unique [concat $liberty(slow) $liberty(fast)]] {
        read_liberty $file
    }
    read_verilog $::env(DSK_LANE_NETLIST)
    read_verilog $::env(DSK_TOP_NETLIST)
    link_design dsk_top
} message]} {
    give_up $message
}
foreach lane $lanes {
    set cell [get_cells -quiet $lane]
    if {![llength $cell] || [get_property $cell ref_name] ne "dsk_lane"} {
        give_up "$lane is not linked to the lane's netlist"
    }
}

# ---- Parasitics and corners ------------------------------------------------

proc spef_for {variable corner} {
    set path $::env($variable)
    if {[file isdirectory $path]} {
        set path $path/$corner.spef
    }
    if {![file exists $path]} {
        give_up "no parasitics $path"
    }
    return $path
}

# A scene in this OpenSTA takes one parasitics set, and read_spef without
# -name gives each file its own set, so only the last file read would be
# timed. The top and the four lanes are read into one named set, which
# define_scene then hands to the corner. Each corner reads its own set even
# from the same files, because a set shared by two scenes keeps the pin
# loads of the first, and the fast corner would be timed on the slow loads.
set parasitics {}
foreach corner {slow fast} {
    set files [list [spef_for DSK_TOP_PARASITICS $corner] [spef_for DSK_LANE_PARASITICS $corner]]
    set name flat_$corner
    lassign $files top_spef lane_spef
    if {[catch {read_spef -name $name $top_spef} message]} {
        give_up "$top_spef: $message"
    }
    foreach lane $lanes {
        if {[catch {read_spef -name $name -path $lane $lane_spef} message]} {
            give_up "$lane_spef on $lane: $message"
        }
    }
    dict set parasitics [list $corner $files] $name
    if {[catch {define_scene $corner -liberty $liberty($corner) -spef $name} message]} {
        give_up "corner $corner: $message"
    }
}
if {[lsort [get_scenes *]] ne {fast slow}} {
    give_up "scenes [get_scenes *], not slow and fast"
}
