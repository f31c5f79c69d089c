# ==========================================================================
# synth.tcl
# Hierarchical synthesis for both levels
# ==========================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ---- Coarse ----------------------------------------------------------------

# Every module keeps its own hierarchy, so that cells carry their module's
# name and the wrappers (clock gates, synchronizers, memories) stay visible
# to the scan swap and to timing reports.
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ---- Flops -----------------------------------------------------------------

# Flops come from the primary flavour alone, so that the scan swap finds one
# SDFHx1 twin for each.
set dff_lib [lindex $::env(DFF_LIB_FILE) 0]
dfflibmap -liberty $dff_lib {*}$lib_dont_use_args
opt
setundef -zero

# ---- Logic -----------------------------------------------------------------

# SLVT may take at most 28% of the cells. Logic is mapped to LVT and RVT
# here, and timing repair takes SLVT only where a path needs it.
log_cmd abc {*}$abc_args -dont_use *_ASAP7_75t_SL
splitnets
opt_clean -purge
hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ---- Synchronizer list -----------------------------------------------------

# Every module instance is a module of its own here, so each synchronizer's
# path is found by walking up from its module. The scan swap leaves the
# flops under these paths alone.
set sync_file [open $::env(RESULTS_DIR)/sync_instances.txt w]
foreach module [tee -q -s result.string select -list-mod =*] {
    if {![string match dsk_sync* $module] && ![string match dsk_reset_sync* $module]} {
        continue
    }
    set path {}
    set child $module
    while {$child ne $::env(DESIGN_NAME)} {
        set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $child]
        set parent_cell [lindex [tee -q -s result.string select -list =*/t:$pattern] 0]
        if {$parent_cell eq ""} {
            error "synthesis: no instance of $child"
        }
        set path [linsert $path 0 [lindex [split $parent_cell /] end]]
        set child [lindex [split $parent_cell /] 0]
    }
    puts $sync_file [join $path /]
}
close $sync_file

# ---- Reports and netlist ---------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

# A black box from RTL keeps its module's local parameters on each instance,
# which the netlist readers downstream refuse, so they are dropped.
if {[env_var_exists_and_non_empty SYNTH_BLACKBOXES]} {
    set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
    set text [read $netlist]
    close $netlist
    foreach module $::env(SYNTH_BLACKBOXES) {
        regsub -all "(\n *$module) #\\((?:\n +\\.\[^\n\]*)+\n *\\) " $text {\1 } text
    }
    set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v w]
    puts -nonewline $netlist $text
    close $netlist
}
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
