# ==========================================================================
# report_timing.tcl
# Setup slack by path class of a placed level in one mode
# ==========================================================================

# Run as: openroad -exit -no_init flow/scripts/report_timing.tcl, with
# DSK_LEVEL, DSK_ODB, DSK_MODE, DSK_MACRO_LIBS and REPORTS_DIR set. The
# mode's own SDC is read, case analysis included, at SS.

set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow
foreach flavour {LVT RVT SLVT} {
    read_liberty -corner slow $libs/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty -corner slow $libs/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty -corner slow $libs/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty -corner slow $libs/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty -corner slow $libs/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach lib $::env(DSK_MACRO_LIBS) {
    read_liberty -corner slow $lib
}
read_db $::env(DSK_ODB)
read_sdc constraints/$::env(DSK_LEVEL)_$::env(DSK_MODE).sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

source [file dirname [info script]]/timing_classes.tcl
