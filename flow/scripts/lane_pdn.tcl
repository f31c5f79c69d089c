# ==========================================================================
# lane_pdn.tcl
# Lane power grid with supply pins on M6
# ==========================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Standard cells --------------------------------------------------------

# Rails on M1 and M2, vertical straps on M5 and horizontal straps on M6. The
# M6 straps are the lane's supply pins, which the top's M7 straps cross.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# ---- Regfiles --------------------------------------------------------------

# The regfiles' supply pins run on M4. With only the lane's M5 straps
# above them, each regfile dropped 10 mV (1.4%) at its centre, and 3.6 mV
# with straps at 1.08 um, so the regfile grid has M5 straps of its own at
# a tenth of the lane's pitch (2.4 mV).
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
