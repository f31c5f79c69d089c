# ==========================================================================
# scan_swap.tcl
# Swap every flop but the synchronizers for SDFHx1
# ==========================================================================

# scan_replace fails on ASAP7, so the swap is done here. SE takes scan_en,
# and SI takes the flop's own QN until the chains are stitched, which gives
# short shift paths for hold repair.

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set sync_paths {}
set sync_file [open $::env(RESULTS_DIR)/sync_instances.txt]
foreach line [split [read $sync_file] "\n"] {
    if {$line ne ""} {
        lappend sync_paths [string map {\\ ""} $line]/
    }
}
close $sync_file

proc in_synchronizer {name paths} {
    set name [string map {\\ ""} $name]
    foreach path $paths {
        if {[string first $path $name] == 0} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
        continue
    }
    if {[in_synchronizer [$inst getName] $sync_paths]} {
        incr kept
        continue
    }
    # SDFHx1 has more pins than the flop, which swapMaster refuses, so the
    # instance is made again under its own name.
    set name  [$inst getName]
    set d     [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set qn    [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
    [$scan_flop findITerm D] connect $d
    [$scan_flop findITerm CLK] connect $clock
    if {$qn ne "NULL"} {
        [$scan_flop findITerm QN] connect $qn
    }
    [$scan_flop findITerm SE] connect $scan_en
    [$scan_flop findITerm SI] connect [expr {$qn eq "NULL" ? $d : $qn}]
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![in_synchronizer [$inst getName] $sync_paths]} {
        incr left
    }
}
if {$left > 0} {
    error "scan swap: $left flops outside the synchronizers have no scan twin"
}
puts "Scan swap: $swapped flops to SDFHx1, $kept synchronizer flops kept"
