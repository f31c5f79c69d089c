# ==========================================================================
# dsk_lane.toml
# Sign-off configuration of the lane partition
# ==========================================================================

include = ["signoff/dsk_lane.limits.toml", "signoff/dsk_lane.common.toml"]
design  = "designs/dsk_lane.json"

[vars]
stage   = "6_final"
variant = "hold"

[files]
synth = "build/dsk_lane/results/asap7/dsk_lane/base/1_2_yosys.v"
odb   = "build/dsk_lane/results/asap7/dsk_lane/$variant/$stage.odb"
gds   = "build/dsk_lane/results/asap7/dsk_lane/$variant/6_final.gds"

# ---- Modes -----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dsk_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dsk_lane_shift.sdc"]
