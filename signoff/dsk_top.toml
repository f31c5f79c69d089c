# ==========================================================================
# dsk_top.toml
# Sign-off configuration of the aligner top
# ==========================================================================

include = "signoff/dsk_top.limits.toml"
design  = "designs/dsk_top.json"

[vars]
stage   = "6_final"
variant = "base"
views   = "build/dsk_lane/views"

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

# ---- Port budgets ----------------------------------------------------------

# The core reset is a synchronous input of core_clk, registered once at the
# top before it fans out

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_pct = [0, 50]

# ---- Structure -------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
          "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]"]
reason = "no register has a field in hwdata[30:22], and a zero-wait slave treats SEQ as NONSEQ and BUSY as IDLE, so htrans[0] is not needed"

# ---- Macros ----------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/model/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/model/fakeregfile_64x64.sv"]

[[macro]]
name = "dsk_lane"
lef  = "$views/dsk_lane.lef"
gds  = "build/dsk_lane/results/asap7/dsk_lane/base/6_final.gds"
lib  = { slow = "$views/dsk_lane_slow.lib", typical = "$views/dsk_lane_typical.lib", fast = "$views/dsk_lane_fast.lib" }

# ---- Power -----------------------------------------------------------------

# Feed points under 16 um pads on a 50 um grid, VDD and VSS alternating, one
# on each M9 strap of the pad's net (flow/scripts/pad_sources.tcl)

[power]
sources.VDD = [
    ["M9", 36.540, 44.450],
    ["M9", 44.540, 44.450],
    ["M9", 132.540, 44.450],
    ["M9", 140.540, 44.450],
    ["M9", 236.540, 44.450],
    ["M9", 244.540, 44.450],
    ["M9", 84.540, 94.450],
    ["M9", 92.540, 94.450],
    ["M9", 180.540, 94.450],
    ["M9", 188.540, 94.450],
    ["M9", 36.540, 144.450],
    ["M9", 44.540, 144.450],
    ["M9", 132.540, 144.450],
    ["M9", 140.540, 144.450],
    ["M9", 236.540, 144.450],
    ["M9", 244.540, 144.450],
    ["M9", 84.540, 194.450],
    ["M9", 92.540, 194.450],
    ["M9", 180.540, 194.450],
    ["M9", 188.540, 194.450],
    ["M9", 36.540, 244.450],
    ["M9", 44.540, 244.450],
    ["M9", 132.540, 244.450],
    ["M9", 140.540, 244.450],
    ["M9", 236.540, 244.450],
    ["M9", 244.540, 244.450],
]
sources.VSS = [
    ["M9", 82.540, 44.450],
    ["M9", 90.540, 44.450],
    ["M9", 186.540, 44.450],
    ["M9", 194.540, 44.450],
    ["M9", 34.540, 94.450],
    ["M9", 42.540, 94.450],
    ["M9", 130.540, 94.450],
    ["M9", 138.540, 94.450],
    ["M9", 234.540, 94.450],
    ["M9", 242.540, 94.450],
    ["M9", 82.540, 144.450],
    ["M9", 90.540, 144.450],
    ["M9", 186.540, 144.450],
    ["M9", 194.540, 144.450],
    ["M9", 34.540, 194.450],
    ["M9", 42.540, 194.450],
    ["M9", 130.540, 194.450],
    ["M9", 138.540, 194.450],
    ["M9", 234.540, 194.450],
    ["M9", 242.540, 194.450],
    ["M9", 82.540, 244.450],
    ["M9", 90.540, 244.450],
    ["M9", 186.540, 244.450],
    ["M9", 194.540, 244.450],
]

# ---- Scan ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched in the layout"

# ---- Crossings -------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.ahb_reset_flag", "u_ahb.settings_request", "u_ahb.status_acknowledge", "u_settings.core_request", "u_settings.settings_acknowledge", "u_status.status_request"]
reason = "request and acknowledge toggles of the settings and status handshakes pass dsk_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.shadow", "u_ahb.override_enable"]
reason = "the settings shadows are held while a transfer is in flight and taken on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_status.status_held"]
reason = "the status copies are held until the synchronized acknowledge toggle takes them"

[[crossing]]
scheme = "other"
from   = ["u_start.wr_start[0]", "lane_core_rst_n[0]", "lane_rst_n*"]
to     = ["u_lane_xi.*", "u_lane_xq.*", "u_lane_yi.*", "u_lane_yq.*"]
reason = "the start event and the resets enter each lane on both its clocks and are synchronized inside it, where the lane's own sign-off verifies them"
