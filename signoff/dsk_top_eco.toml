# ==========================================================================
# dsk_top_eco.toml
# Sign-off configuration of the top's slip interrupt ECO
# ==========================================================================

include = ["signoff/dsk_top.limits.toml", "signoff/dsk_top.common.toml"]
design  = "build/eco/designs/dsk_top.json"

# The slip interrupt is a functional ECO on release 1.1's routed and
# repaired top. Its RTL, bench and SDC are the patched copies that make
# eco-source writes, and make eco-synth synthesizes the RTL as the variant irq.
[vars]
variant     = "irq"
lane_report = "build/signoff/dsk_lane_eco/report.json"

[files]
synth = "build/dsk_top/results/asap7/dsk_top/$variant/1_2_yosys.v"
odb   = "build/dsk_top/results/asap7/dsk_top/$variant/6_final.odb"
gds   = "build/dsk_top/results/asap7/dsk_top/$variant/6_final.gds"

# ---- Modes -----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/eco/src/constraints/dsk_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/src/constraints/dsk_top_shift.sdc"]

# ---- Frozen layout ---------------------------------------------------------

# The start is release 1.1's top after its repair round. Base layers,
# netlist, logic and ports change with the function (specification,
# section 10.4).
[frozen]
start  = "build/dsk_top/results/asap7/dsk_top/eco/6_final.odb"
keep   = ["placement", "outline", "pins", "pin_order", "clock_tree"]
except = ["hirq", "u_ahb.irq$_DFF_P_", "u_ahb.irq_enable[*]$_SDFF_PP0_", "u_ahb.u_irq_gate.u_icg"]
reason = "hirq is the new port, added east of the north edge's last pin; the interrupt register, the four IRQ_ENABLE registers and their clock gate are new sinks of the hclk tree"

# ECO targets: no start cell moves, and at most twice the plan's 40 cells
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 80
