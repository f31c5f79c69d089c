# ==========================================================================
# far_register.tcl
# Gray write pointer bit placed far from its synchronizer
# ==========================================================================

# Sourced by scripts/check_gray_bus.tcl on a placed lane. Bit 3 of the
# write pointer's Gray register is moved to the core's west edge, about
# 200 um from the other bits, so the bus spread must fail.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set inst  [$block findInst {u_write/write_gray\[3\]$_SDFF_PN0_}]
if {$inst eq "NULL"} {
    error "far_register.tcl: no register u_write/write_gray\[3\]"
}
$inst setLocation [$core xMin] [lindex [$inst getLocation] 1]
