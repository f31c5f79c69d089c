# ==========================================================================
# top_final_rc.tcl
# Resistance of the M8 and M9 supply straps
# ==========================================================================

# The platform leaves M8 and M9 without resistance, which stops the flow's
# drop analysis (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
