# ==========================================================================
# check_flat_parasitics.tcl
# Netlist and estimated parasitics of a placed level
# ==========================================================================

# Run as: openroad -exit -no_init scripts/check_flat_parasitics.tcl, with
# DSK_ODB set to a placed database and DSK_OUT to a folder. It writes
# NAME.v and parasitics/NAME.spef there, for check_flat_timing.tcl until
# the routed levels bring their own. ASAP7 has one RC set, so the one
# SPEF serves every corner.

foreach name {DSK_ODB DSK_OUT} {
    if {![info exists ::env($name)]} {
        puts "FAIL  check_flat_parasitics cannot run: $name is not set"
        exit 1
    }
}

set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    read_liberty $libs/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $libs/fakeregfile_64x64.lib
read_liberty $libs/fakeram7_128x64.lib
read_db $::env(DSK_ODB)

set name [[ord::get_db_block] getName]
file mkdir $::env(DSK_OUT)/parasitics
write_verilog $::env(DSK_OUT)/$name.v
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(DSK_OUT)/parasitics/$name.spef
puts "check_flat_parasitics: $name.v and parasitics/$name.spef written"
