# ==========================================================================
# dsk_lane_eco.toml
# Sign-off of release 1.1's lane under the ECO's constraints
# ==========================================================================

include = ["signoff/dsk_lane.limits.toml", "signoff/dsk_lane.common.toml"]
design  = "designs/dsk_lane.json"

# The slip interrupt leaves the lane unchanged, so release 1.1's routed lane
# is signed off again under the patched SDC that make eco-source writes,
# which times the converter clock's duty cycle of 45% to 55%
[vars]
stage   = "6_final"
variant = "base"

[files]
synth = "build/dsk_lane/results/asap7/dsk_lane/base/1_2_yosys.v"
odb   = "build/dsk_lane/results/asap7/dsk_lane/$variant/$stage.odb"
gds   = "build/dsk_lane/results/asap7/dsk_lane/$variant/6_final.gds"

# ---- Modes -----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/eco/src/constraints/dsk_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/src/constraints/dsk_lane_shift.sdc"]

# ---- Frozen layout ---------------------------------------------------------

# Sign-off takes no start that is the final layout itself, so the start is
# the filled layout of the same run, which the flow's final report wrote out
# again as 6_final.odb.
[frozen]
start  = "build/dsk_lane/results/asap7/dsk_lane/base/6_1_fill.odb"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order",
          "outline"]
reason = "release 1.2 places release 1.1's lane four times as it is"
