# ==========================================================================
# asap7_libs.tcl
# Standard cell Liberty of one corner, in the three flavours the levels use
# ==========================================================================

# tag is SS, TT or FF. With a corner name, the files go to that corner of
# a session with define_corners.
proc dsk_read_cell_libs {tag {corner ""}} {
    set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set target [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach flavour {LVT RVT SLVT} {
        read_liberty {*}$target $libs/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty {*}$target $libs/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        read_liberty {*}$target $libs/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty {*}$target $libs/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty {*}$target $libs/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
}
