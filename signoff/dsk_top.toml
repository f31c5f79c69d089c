# ==========================================================================
# dsk_top.toml
# Sign-off configuration of the aligner top
# ==========================================================================

include = ["signoff/dsk_top.limits.toml", "signoff/dsk_top.common.toml"]
design  = "designs/dsk_top.json"

# The shared RTL with the locked testbench, for the function checks and
# early sign-off. The layout below is built from the patched copy with the
# slip interrupt, so its layout checks belong to signoff/dsk_top_irq.toml.
[vars]
stage   = "6_final"
variant = "eco"
lane_report = "build/signoff/dsk_lane/report.json"

[files]
synth = "build/dsk_top/results/asap7/dsk_top/$variant/1_2_yosys.v"
odb   = "build/dsk_top/results/asap7/dsk_top/$variant/$stage.odb"
gds   = "build/dsk_top/results/asap7/dsk_top/$variant/6_final.gds"

# ---- Modes -----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dsk_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dsk_top_shift.sdc"]
