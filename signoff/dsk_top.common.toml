# ==========================================================================
# dsk_top.common.toml
# Sign-off settings common to the top's configurations
# ==========================================================================

[vars]
views = "build/dsk_lane/views"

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

# ---- Benches ---------------------------------------------------------------

# Back-to-back settings writes behind a COMMIT and the first cycle of the
# AHB reset, with a pipelined master that the main bench does not have

[[extra_bench]]
top      = "dsk_top_ahb_tb"
files    = ["tb/dsk_tb_pkg.sv", "tb/dsk_tb_adc.sv", "tb/dsk_tb_ahb.sv", "tb/dsk_top_ahb_tb.sv"]
plusargs = ["+test=commit_commit", "+test=commit_late", "+test=commit_base", "+test=commit_clear",
            "+test=reset_held", "+test=reset_error"]

# Core reset of one sampled edge, lane reset pulses shorter than a core
# cycle, lane restarts at every read count, and the elastic margin

[[extra_bench]]
top      = "dsk_top_crossing_tb"
files    = ["tb/dsk_tb_pkg.sv", "tb/dsk_tb_adc.sv", "tb/dsk_tb_check.sv", "tb/dsk_tb_tap.sv", "tb/dsk_tb_ahb.sv",
            "tb/dsk_top_crossing_tb.sv"]
plusargs = ["+test=core_edge", "+test=lane_pulse", "+test=restart_slip", "+test=slip_margin"]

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
gds  = "build/dsk_lane/results/asap7/dsk_lane/hold/6_final.gds"
lib  = { slow = "$views/dsk_lane_slow.lib", typical = "$views/dsk_lane_typical.lib", fast = "$views/dsk_lane_fast.lib" }
report = "$lane_report"

# ---- Power -----------------------------------------------------------------

# Feed points under 16 um pads on a 50 um grid, VDD and VSS alternating,
# every 2 um along each M9 strap of the pad's net under the pad. Generated
# by flow/scripts/pad_sources.tcl from the routed top.

[power]
sources.VDD = [
    ["M9", 33.740, 37.450], ["M9", 33.740, 39.450], ["M9", 33.740, 41.450], ["M9", 33.740, 43.450],
    ["M9", 33.740, 45.450], ["M9", 33.740, 47.450], ["M9", 33.740, 49.450], ["M9", 33.740, 51.450],
    ["M9", 38.540, 37.450], ["M9", 38.540, 39.450], ["M9", 38.540, 41.450], ["M9", 38.540, 43.450],
    ["M9", 38.540, 45.450], ["M9", 38.540, 47.450], ["M9", 38.540, 49.450], ["M9", 38.540, 51.450],
    ["M9", 43.340, 37.450], ["M9", 43.340, 39.450], ["M9", 43.340, 41.450], ["M9", 43.340, 43.450],
    ["M9", 43.340, 45.450], ["M9", 43.340, 47.450], ["M9", 43.340, 49.450], ["M9", 43.340, 51.450],
    ["M9", 129.740, 37.450], ["M9", 129.740, 39.450], ["M9", 129.740, 41.450], ["M9", 129.740, 43.450],
    ["M9", 129.740, 45.450], ["M9", 129.740, 47.450], ["M9", 129.740, 49.450], ["M9", 129.740, 51.450],
    ["M9", 134.540, 37.450], ["M9", 134.540, 39.450], ["M9", 134.540, 41.450], ["M9", 134.540, 43.450],
    ["M9", 134.540, 45.450], ["M9", 134.540, 47.450], ["M9", 134.540, 49.450], ["M9", 134.540, 51.450],
    ["M9", 139.340, 37.450], ["M9", 139.340, 39.450], ["M9", 139.340, 41.450], ["M9", 139.340, 43.450],
    ["M9", 139.340, 45.450], ["M9", 139.340, 47.450], ["M9", 139.340, 49.450], ["M9", 139.340, 51.450],
    ["M9", 144.140, 37.450], ["M9", 144.140, 39.450], ["M9", 144.140, 41.450], ["M9", 144.140, 43.450],
    ["M9", 144.140, 45.450], ["M9", 144.140, 47.450], ["M9", 144.140, 49.450], ["M9", 144.140, 51.450],
    ["M9", 230.540, 37.450], ["M9", 230.540, 39.450], ["M9", 230.540, 41.450], ["M9", 230.540, 43.450],
    ["M9", 230.540, 45.450], ["M9", 230.540, 47.450], ["M9", 230.540, 49.450], ["M9", 230.540, 51.450],
    ["M9", 235.340, 37.450], ["M9", 235.340, 39.450], ["M9", 235.340, 41.450], ["M9", 235.340, 43.450],
    ["M9", 235.340, 45.450], ["M9", 235.340, 47.450], ["M9", 235.340, 49.450], ["M9", 235.340, 51.450],
    ["M9", 240.140, 37.450], ["M9", 240.140, 39.450], ["M9", 240.140, 41.450], ["M9", 240.140, 43.450],
    ["M9", 240.140, 45.450], ["M9", 240.140, 47.450], ["M9", 240.140, 49.450], ["M9", 240.140, 51.450],
    ["M9", 244.940, 37.450], ["M9", 244.940, 39.450], ["M9", 244.940, 41.450], ["M9", 244.940, 43.450],
    ["M9", 244.940, 45.450], ["M9", 244.940, 47.450], ["M9", 244.940, 49.450], ["M9", 244.940, 51.450],
    ["M9", 81.740, 87.450], ["M9", 81.740, 89.450], ["M9", 81.740, 91.450], ["M9", 81.740, 93.450],
    ["M9", 81.740, 95.450], ["M9", 81.740, 97.450], ["M9", 81.740, 99.450], ["M9", 81.740, 101.450],
    ["M9", 86.540, 87.450], ["M9", 86.540, 89.450], ["M9", 86.540, 91.450], ["M9", 86.540, 93.450],
    ["M9", 86.540, 95.450], ["M9", 86.540, 97.450], ["M9", 86.540, 99.450], ["M9", 86.540, 101.450],
    ["M9", 91.340, 87.450], ["M9", 91.340, 89.450], ["M9", 91.340, 91.450], ["M9", 91.340, 93.450],
    ["M9", 91.340, 95.450], ["M9", 91.340, 97.450], ["M9", 91.340, 99.450], ["M9", 91.340, 101.450],
    ["M9", 182.540, 87.450], ["M9", 182.540, 89.450], ["M9", 182.540, 91.450], ["M9", 182.540, 93.450],
    ["M9", 182.540, 95.450], ["M9", 182.540, 97.450], ["M9", 182.540, 99.450], ["M9", 182.540, 101.450],
    ["M9", 187.340, 87.450], ["M9", 187.340, 89.450], ["M9", 187.340, 91.450], ["M9", 187.340, 93.450],
    ["M9", 187.340, 95.450], ["M9", 187.340, 97.450], ["M9", 187.340, 99.450], ["M9", 187.340, 101.450],
    ["M9", 192.140, 87.450], ["M9", 192.140, 89.450], ["M9", 192.140, 91.450], ["M9", 192.140, 93.450],
    ["M9", 192.140, 95.450], ["M9", 192.140, 97.450], ["M9", 192.140, 99.450], ["M9", 192.140, 101.450],
    ["M9", 33.740, 137.450], ["M9", 33.740, 139.450], ["M9", 33.740, 141.450], ["M9", 33.740, 143.450],
    ["M9", 33.740, 145.450], ["M9", 33.740, 147.450], ["M9", 33.740, 149.450], ["M9", 33.740, 151.450],
    ["M9", 38.540, 137.450], ["M9", 38.540, 139.450], ["M9", 38.540, 141.450], ["M9", 38.540, 143.450],
    ["M9", 38.540, 145.450], ["M9", 38.540, 147.450], ["M9", 38.540, 149.450], ["M9", 38.540, 151.450],
    ["M9", 43.340, 137.450], ["M9", 43.340, 139.450], ["M9", 43.340, 141.450], ["M9", 43.340, 143.450],
    ["M9", 43.340, 145.450], ["M9", 43.340, 147.450], ["M9", 43.340, 149.450], ["M9", 43.340, 151.450],
    ["M9", 129.740, 137.450], ["M9", 129.740, 139.450], ["M9", 129.740, 141.450], ["M9", 129.740, 143.450],
    ["M9", 129.740, 145.450], ["M9", 129.740, 147.450], ["M9", 129.740, 149.450], ["M9", 129.740, 151.450],
    ["M9", 134.540, 137.450], ["M9", 134.540, 139.450], ["M9", 134.540, 141.450], ["M9", 134.540, 143.450],
    ["M9", 134.540, 145.450], ["M9", 134.540, 147.450], ["M9", 134.540, 149.450], ["M9", 134.540, 151.450],
    ["M9", 139.340, 137.450], ["M9", 139.340, 139.450], ["M9", 139.340, 141.450], ["M9", 139.340, 143.450],
    ["M9", 139.340, 145.450], ["M9", 139.340, 147.450], ["M9", 139.340, 149.450], ["M9", 139.340, 151.450],
    ["M9", 144.140, 137.450], ["M9", 144.140, 139.450], ["M9", 144.140, 141.450], ["M9", 144.140, 143.450],
    ["M9", 144.140, 145.450], ["M9", 144.140, 147.450], ["M9", 144.140, 149.450], ["M9", 144.140, 151.450],
    ["M9", 230.540, 137.450], ["M9", 230.540, 139.450], ["M9", 230.540, 141.450], ["M9", 230.540, 143.450],
    ["M9", 230.540, 145.450], ["M9", 230.540, 147.450], ["M9", 230.540, 149.450], ["M9", 230.540, 151.450],
    ["M9", 235.340, 137.450], ["M9", 235.340, 139.450], ["M9", 235.340, 141.450], ["M9", 235.340, 143.450],
    ["M9", 235.340, 145.450], ["M9", 235.340, 147.450], ["M9", 235.340, 149.450], ["M9", 235.340, 151.450],
    ["M9", 240.140, 137.450], ["M9", 240.140, 139.450], ["M9", 240.140, 141.450], ["M9", 240.140, 143.450],
    ["M9", 240.140, 145.450], ["M9", 240.140, 147.450], ["M9", 240.140, 149.450], ["M9", 240.140, 151.450],
    ["M9", 244.940, 137.450], ["M9", 244.940, 139.450], ["M9", 244.940, 141.450], ["M9", 244.940, 143.450],
    ["M9", 244.940, 145.450], ["M9", 244.940, 147.450], ["M9", 244.940, 149.450], ["M9", 244.940, 151.450],
    ["M9", 81.740, 187.450], ["M9", 81.740, 189.450], ["M9", 81.740, 191.450], ["M9", 81.740, 193.450],
    ["M9", 81.740, 195.450], ["M9", 81.740, 197.450], ["M9", 81.740, 199.450], ["M9", 81.740, 201.450],
    ["M9", 86.540, 187.450], ["M9", 86.540, 189.450], ["M9", 86.540, 191.450], ["M9", 86.540, 193.450],
    ["M9", 86.540, 195.450], ["M9", 86.540, 197.450], ["M9", 86.540, 199.450], ["M9", 86.540, 201.450],
    ["M9", 91.340, 187.450], ["M9", 91.340, 189.450], ["M9", 91.340, 191.450], ["M9", 91.340, 193.450],
    ["M9", 91.340, 195.450], ["M9", 91.340, 197.450], ["M9", 91.340, 199.450], ["M9", 91.340, 201.450],
    ["M9", 182.540, 187.450], ["M9", 182.540, 189.450], ["M9", 182.540, 191.450], ["M9", 182.540, 193.450],
    ["M9", 182.540, 195.450], ["M9", 182.540, 197.450], ["M9", 182.540, 199.450], ["M9", 182.540, 201.450],
    ["M9", 187.340, 187.450], ["M9", 187.340, 189.450], ["M9", 187.340, 191.450], ["M9", 187.340, 193.450],
    ["M9", 187.340, 195.450], ["M9", 187.340, 197.450], ["M9", 187.340, 199.450], ["M9", 187.340, 201.450],
    ["M9", 192.140, 187.450], ["M9", 192.140, 189.450], ["M9", 192.140, 191.450], ["M9", 192.140, 193.450],
    ["M9", 192.140, 195.450], ["M9", 192.140, 197.450], ["M9", 192.140, 199.450], ["M9", 192.140, 201.450],
    ["M9", 33.740, 237.450], ["M9", 33.740, 239.450], ["M9", 33.740, 241.450], ["M9", 33.740, 243.450],
    ["M9", 33.740, 245.450], ["M9", 33.740, 247.450], ["M9", 33.740, 249.450], ["M9", 33.740, 251.450],
    ["M9", 38.540, 237.450], ["M9", 38.540, 239.450], ["M9", 38.540, 241.450], ["M9", 38.540, 243.450],
    ["M9", 38.540, 245.450], ["M9", 38.540, 247.450], ["M9", 38.540, 249.450], ["M9", 38.540, 251.450],
    ["M9", 43.340, 237.450], ["M9", 43.340, 239.450], ["M9", 43.340, 241.450], ["M9", 43.340, 243.450],
    ["M9", 43.340, 245.450], ["M9", 43.340, 247.450], ["M9", 43.340, 249.450], ["M9", 43.340, 251.450],
    ["M9", 129.740, 237.450], ["M9", 129.740, 239.450], ["M9", 129.740, 241.450], ["M9", 129.740, 243.450],
    ["M9", 129.740, 245.450], ["M9", 129.740, 247.450], ["M9", 129.740, 249.450], ["M9", 129.740, 251.450],
    ["M9", 134.540, 237.450], ["M9", 134.540, 239.450], ["M9", 134.540, 241.450], ["M9", 134.540, 243.450],
    ["M9", 134.540, 245.450], ["M9", 134.540, 247.450], ["M9", 134.540, 249.450], ["M9", 134.540, 251.450],
    ["M9", 139.340, 237.450], ["M9", 139.340, 239.450], ["M9", 139.340, 241.450], ["M9", 139.340, 243.450],
    ["M9", 139.340, 245.450], ["M9", 139.340, 247.450], ["M9", 139.340, 249.450], ["M9", 139.340, 251.450],
    ["M9", 144.140, 237.450], ["M9", 144.140, 239.450], ["M9", 144.140, 241.450], ["M9", 144.140, 243.450],
    ["M9", 144.140, 247.450], ["M9", 144.140, 249.450], ["M9", 144.140, 251.450], ["M9", 230.540, 237.450],
    ["M9", 230.540, 239.450], ["M9", 230.540, 241.450], ["M9", 230.540, 243.450], ["M9", 230.540, 245.450],
    ["M9", 230.540, 247.450], ["M9", 230.540, 249.450], ["M9", 230.540, 251.450], ["M9", 235.340, 237.450],
    ["M9", 235.340, 239.450], ["M9", 235.340, 241.450], ["M9", 235.340, 243.450], ["M9", 235.340, 245.450],
    ["M9", 235.340, 247.450], ["M9", 235.340, 249.450], ["M9", 235.340, 251.450], ["M9", 240.140, 237.450],
    ["M9", 240.140, 239.450], ["M9", 240.140, 241.450], ["M9", 240.140, 243.450], ["M9", 240.140, 245.450],
    ["M9", 240.140, 247.450], ["M9", 240.140, 249.450], ["M9", 240.140, 251.450], ["M9", 244.940, 237.450],
    ["M9", 244.940, 239.450], ["M9", 244.940, 241.450], ["M9", 244.940, 243.450], ["M9", 244.940, 245.450],
    ["M9", 244.940, 247.450], ["M9", 244.940, 249.450], ["M9", 244.940, 251.450],
]
sources.VSS = [
    ["M9", 84.140, 37.450], ["M9", 84.140, 39.450], ["M9", 84.140, 41.450], ["M9", 84.140, 43.450],
    ["M9", 84.140, 45.450], ["M9", 84.140, 47.450], ["M9", 84.140, 49.450], ["M9", 84.140, 51.450],
    ["M9", 88.940, 37.450], ["M9", 88.940, 39.450], ["M9", 88.940, 41.450], ["M9", 88.940, 43.450],
    ["M9", 88.940, 45.450], ["M9", 88.940, 47.450], ["M9", 88.940, 49.450], ["M9", 88.940, 51.450],
    ["M9", 93.740, 37.450], ["M9", 93.740, 39.450], ["M9", 93.740, 41.450], ["M9", 93.740, 43.450],
    ["M9", 93.740, 45.450], ["M9", 93.740, 47.450], ["M9", 93.740, 49.450], ["M9", 93.740, 51.450],
    ["M9", 180.140, 37.450], ["M9", 180.140, 39.450], ["M9", 180.140, 41.450], ["M9", 180.140, 43.450],
    ["M9", 180.140, 45.450], ["M9", 180.140, 47.450], ["M9", 180.140, 49.450], ["M9", 180.140, 51.450],
    ["M9", 184.940, 37.450], ["M9", 184.940, 39.450], ["M9", 184.940, 41.450], ["M9", 184.940, 43.450],
    ["M9", 184.940, 45.450], ["M9", 184.940, 47.450], ["M9", 184.940, 49.450], ["M9", 184.940, 51.450],
    ["M9", 189.740, 37.450], ["M9", 189.740, 39.450], ["M9", 189.740, 41.450], ["M9", 189.740, 43.450],
    ["M9", 189.740, 45.450], ["M9", 189.740, 47.450], ["M9", 189.740, 49.450], ["M9", 189.740, 51.450],
    ["M9", 194.540, 37.450], ["M9", 194.540, 39.450], ["M9", 194.540, 41.450], ["M9", 194.540, 43.450],
    ["M9", 194.540, 45.450], ["M9", 194.540, 47.450], ["M9", 194.540, 49.450], ["M9", 194.540, 51.450],
    ["M9", 31.340, 87.450], ["M9", 31.340, 89.450], ["M9", 31.340, 91.450], ["M9", 31.340, 93.450],
    ["M9", 31.340, 95.450], ["M9", 31.340, 97.450], ["M9", 31.340, 99.450], ["M9", 31.340, 101.450],
    ["M9", 36.140, 87.450], ["M9", 36.140, 89.450], ["M9", 36.140, 91.450], ["M9", 36.140, 93.450],
    ["M9", 36.140, 95.450], ["M9", 36.140, 97.450], ["M9", 36.140, 99.450], ["M9", 36.140, 101.450],
    ["M9", 40.940, 87.450], ["M9", 40.940, 89.450], ["M9", 40.940, 91.450], ["M9", 40.940, 93.450],
    ["M9", 40.940, 95.450], ["M9", 40.940, 97.450], ["M9", 40.940, 99.450], ["M9", 40.940, 101.450],
    ["M9", 132.140, 87.450], ["M9", 132.140, 89.450], ["M9", 132.140, 91.450], ["M9", 132.140, 93.450],
    ["M9", 132.140, 95.450], ["M9", 132.140, 97.450], ["M9", 132.140, 99.450], ["M9", 132.140, 101.450],
    ["M9", 136.940, 87.450], ["M9", 136.940, 89.450], ["M9", 136.940, 91.450], ["M9", 136.940, 93.450],
    ["M9", 136.940, 95.450], ["M9", 136.940, 97.450], ["M9", 136.940, 99.450], ["M9", 136.940, 101.450],
    ["M9", 141.740, 87.450], ["M9", 141.740, 89.450], ["M9", 141.740, 91.450], ["M9", 141.740, 93.450],
    ["M9", 141.740, 95.450], ["M9", 141.740, 97.450], ["M9", 141.740, 99.450], ["M9", 141.740, 101.450],
    ["M9", 232.940, 87.450], ["M9", 232.940, 89.450], ["M9", 232.940, 91.450], ["M9", 232.940, 93.450],
    ["M9", 232.940, 95.450], ["M9", 232.940, 97.450], ["M9", 232.940, 99.450], ["M9", 232.940, 101.450],
    ["M9", 237.740, 87.450], ["M9", 237.740, 89.450], ["M9", 237.740, 91.450], ["M9", 237.740, 93.450],
    ["M9", 237.740, 95.450], ["M9", 237.740, 97.450], ["M9", 237.740, 99.450], ["M9", 237.740, 101.450],
    ["M9", 242.540, 87.450], ["M9", 242.540, 89.450], ["M9", 242.540, 91.450], ["M9", 242.540, 93.450],
    ["M9", 242.540, 95.450], ["M9", 242.540, 97.450], ["M9", 242.540, 99.450], ["M9", 242.540, 101.450],
    ["M9", 84.140, 137.450], ["M9", 84.140, 139.450], ["M9", 84.140, 141.450], ["M9", 84.140, 143.450],
    ["M9", 84.140, 145.450], ["M9", 84.140, 147.450], ["M9", 84.140, 149.450], ["M9", 84.140, 151.450],
    ["M9", 88.940, 137.450], ["M9", 88.940, 139.450], ["M9", 88.940, 141.450], ["M9", 88.940, 143.450],
    ["M9", 88.940, 145.450], ["M9", 88.940, 147.450], ["M9", 88.940, 149.450], ["M9", 88.940, 151.450],
    ["M9", 93.740, 137.450], ["M9", 93.740, 139.450], ["M9", 93.740, 141.450], ["M9", 93.740, 143.450],
    ["M9", 93.740, 145.450], ["M9", 93.740, 147.450], ["M9", 93.740, 149.450], ["M9", 93.740, 151.450],
    ["M9", 180.140, 137.450], ["M9", 180.140, 139.450], ["M9", 180.140, 141.450], ["M9", 180.140, 143.450],
    ["M9", 180.140, 145.450], ["M9", 180.140, 147.450], ["M9", 180.140, 149.450], ["M9", 180.140, 151.450],
    ["M9", 184.940, 137.450], ["M9", 184.940, 139.450], ["M9", 184.940, 141.450], ["M9", 184.940, 143.450],
    ["M9", 184.940, 147.450], ["M9", 184.940, 149.450], ["M9", 184.940, 151.450], ["M9", 189.740, 137.450],
    ["M9", 189.740, 139.450], ["M9", 189.740, 141.450], ["M9", 189.740, 143.450], ["M9", 189.740, 145.450],
    ["M9", 189.740, 147.450], ["M9", 189.740, 149.450], ["M9", 189.740, 151.450], ["M9", 194.540, 137.450],
    ["M9", 194.540, 139.450], ["M9", 194.540, 141.450], ["M9", 194.540, 143.450], ["M9", 194.540, 145.450],
    ["M9", 194.540, 147.450], ["M9", 194.540, 149.450], ["M9", 194.540, 151.450], ["M9", 31.340, 187.450],
    ["M9", 31.340, 189.450], ["M9", 31.340, 191.450], ["M9", 31.340, 193.450], ["M9", 31.340, 195.450],
    ["M9", 31.340, 197.450], ["M9", 31.340, 199.450], ["M9", 31.340, 201.450], ["M9", 36.140, 187.450],
    ["M9", 36.140, 189.450], ["M9", 36.140, 191.450], ["M9", 36.140, 193.450], ["M9", 36.140, 195.450],
    ["M9", 36.140, 197.450], ["M9", 36.140, 199.450], ["M9", 36.140, 201.450], ["M9", 40.940, 187.450],
    ["M9", 40.940, 189.450], ["M9", 40.940, 191.450], ["M9", 40.940, 193.450], ["M9", 40.940, 195.450],
    ["M9", 40.940, 197.450], ["M9", 40.940, 199.450], ["M9", 40.940, 201.450], ["M9", 132.140, 187.450],
    ["M9", 132.140, 189.450], ["M9", 132.140, 191.450], ["M9", 132.140, 193.450], ["M9", 132.140, 195.450],
    ["M9", 132.140, 197.450], ["M9", 132.140, 199.450], ["M9", 132.140, 201.450], ["M9", 136.940, 187.450],
    ["M9", 136.940, 189.450], ["M9", 136.940, 191.450], ["M9", 136.940, 193.450], ["M9", 136.940, 195.450],
    ["M9", 136.940, 197.450], ["M9", 136.940, 199.450], ["M9", 136.940, 201.450], ["M9", 141.740, 187.450],
    ["M9", 141.740, 189.450], ["M9", 141.740, 191.450], ["M9", 141.740, 193.450], ["M9", 141.740, 195.450],
    ["M9", 141.740, 197.450], ["M9", 141.740, 199.450], ["M9", 141.740, 201.450], ["M9", 232.940, 187.450],
    ["M9", 232.940, 189.450], ["M9", 232.940, 191.450], ["M9", 232.940, 193.450], ["M9", 232.940, 195.450],
    ["M9", 232.940, 197.450], ["M9", 232.940, 199.450], ["M9", 232.940, 201.450], ["M9", 237.740, 187.450],
    ["M9", 237.740, 189.450], ["M9", 237.740, 191.450], ["M9", 237.740, 193.450], ["M9", 237.740, 195.450],
    ["M9", 237.740, 197.450], ["M9", 237.740, 199.450], ["M9", 237.740, 201.450], ["M9", 242.540, 187.450],
    ["M9", 242.540, 189.450], ["M9", 242.540, 191.450], ["M9", 242.540, 193.450], ["M9", 242.540, 195.450],
    ["M9", 242.540, 197.450], ["M9", 242.540, 199.450], ["M9", 242.540, 201.450], ["M9", 84.140, 237.450],
    ["M9", 84.140, 239.450], ["M9", 84.140, 241.450], ["M9", 84.140, 243.450], ["M9", 84.140, 245.450],
    ["M9", 84.140, 247.450], ["M9", 84.140, 249.450], ["M9", 84.140, 251.450], ["M9", 88.940, 237.450],
    ["M9", 88.940, 239.450], ["M9", 88.940, 241.450], ["M9", 88.940, 243.450], ["M9", 88.940, 245.450],
    ["M9", 88.940, 247.450], ["M9", 88.940, 249.450], ["M9", 88.940, 251.450], ["M9", 93.740, 237.450],
    ["M9", 93.740, 239.450], ["M9", 93.740, 241.450], ["M9", 93.740, 243.450], ["M9", 93.740, 245.450],
    ["M9", 93.740, 247.450], ["M9", 93.740, 249.450], ["M9", 93.740, 251.450], ["M9", 180.140, 237.450],
    ["M9", 180.140, 239.450], ["M9", 180.140, 241.450], ["M9", 180.140, 243.450], ["M9", 180.140, 245.450],
    ["M9", 180.140, 247.450], ["M9", 180.140, 249.450], ["M9", 180.140, 251.450], ["M9", 184.940, 237.450],
    ["M9", 184.940, 239.450], ["M9", 184.940, 241.450], ["M9", 184.940, 243.450], ["M9", 184.940, 245.450],
    ["M9", 184.940, 247.450], ["M9", 184.940, 249.450], ["M9", 184.940, 251.450], ["M9", 189.740, 237.450],
    ["M9", 189.740, 239.450], ["M9", 189.740, 241.450], ["M9", 189.740, 243.450], ["M9", 189.740, 245.450],
    ["M9", 189.740, 247.450], ["M9", 189.740, 249.450], ["M9", 189.740, 251.450], ["M9", 194.540, 237.450],
    ["M9", 194.540, 239.450], ["M9", 194.540, 241.450], ["M9", 194.540, 243.450], ["M9", 194.540, 245.450],
    ["M9", 194.540, 247.450], ["M9", 194.540, 249.450], ["M9", 194.540, 251.450],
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
