# ==========================================================================
# far_register.tcl
# Gray write pointer bit placed far from the other bits
# ==========================================================================

# Sourced by scripts/check_gray_bus.tcl on a placed lane. Bit 3 of the
# write pointer's Gray register is moved beside the first stage of its
# synchronizer, about 170 um from the other bits at the write side by the
# lane's west edge (specification, section 3.1). The inverter on its QN
# and its scan neighbour stay at the write side, so the bit's path runs
# across the lane and back and the bus spread must fail (311.8 ps on
# R12). Up to release 1.0 the write side lay near the synchronizer, and
# this case moved the bit to the core's west edge instead; on R12 that
# move left the spread at 45.9 ps, and the case passed.

set block [ord::get_db_block]
set inst  [$block findInst {u_write/write_gray\[3\]$_SDFF_PN0_}]
set sync  [$block findInst {u_pointer/u_write_sync/meta\[3\]$_DFF_P_}]
if {$inst eq "NULL" || $sync eq "NULL"} {
    error "far_register.tcl: no register u_write/write_gray\[3\] or u_pointer/u_write_sync/meta\[3\]"
}
lassign [$sync getLocation] x y
$inst setLocation [expr {$x + 2160}] $y
