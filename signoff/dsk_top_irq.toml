# ==========================================================================
# dsk_top_irq.toml
# Sign-off configuration of the top with the slip interrupt
# ==========================================================================

include = ["signoff/dsk_top.limits.toml", "signoff/dsk_top.common.toml"]
design  = "build/eco/designs/dsk_top.json"

# The top is laid out from the patched copy that make eco-source writes
# (the shared RTL with the slip interrupt, its testbench and SDC), and
# signed off after its repair round on the routed database (variant eco)
[vars]
stage       = "6_final"
variant     = "eco"
lane_report = "build/signoff/dsk_lane/report.json"

[files]
synth = "build/dsk_top/results/asap7/dsk_top/$variant/1_2_yosys.v"
odb   = "build/dsk_top/results/asap7/dsk_top/$variant/$stage.odb"
gds   = "build/dsk_top/results/asap7/dsk_top/$variant/6_final.gds"

# ---- Modes -----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/eco/src/constraints/dsk_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/src/constraints/dsk_top_shift.sdc"]
