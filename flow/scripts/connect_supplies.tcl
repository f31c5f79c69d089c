# ==========================================================================
# connect_supplies.tcl
# Supply pins of cells added since the grid
# ==========================================================================

# Port buffers and repair buffers come after the power grid, so their
# supply pins are joined to VDD and VSS here, by the grid's own rules.
global_connect
