# ==========================================================================
# top_pdn.tcl
# Top power grid from M1 rails to M9 straps
# ==========================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid -------------------------------------------------------------

# M5 and M6 straps feed the top's own rows and stop at the lanes, whose
# abstracts block M1 to M6. M7 crosses the lanes and lands on their M6
# pins every 2.7 um, and M8 and M9 carry the supply from the pads at the
# kit's widest strap. The kit gives M7 to M9 0.4 ohm a square: with M8 and
# M9 at 1.6 um, M7 every 10.8 um and the lanes' currents, the drop was 9.2%
# at the pad footprints (T3's database). The cut pitches keep V6 and V8
# within the deck's spacing.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 0.4   -pitch 4.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 0.4   -pitch 4.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---- Lanes -----------------------------------------------------------------

# The lanes' supply pins are their M6 straps, and the M7 straps land on them
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells dsk_lane -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---- RAMs ------------------------------------------------------------------

# The RAMs' supply pins run on M4. Each RAM draws its current at one
# point, and with only the core's M5 straps (5.4 um apart) over it, its pin
# dropped 4.3% (run T2); its own M5 straps every 1.08 um and M6 above them
# cut the M4 path. A halo of one row pitch leaves the core's straps in the
# 2.16 um gap between the RAMs.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch {0.078 0.078}
