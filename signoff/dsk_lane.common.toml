# ==========================================================================
# dsk_lane.common.toml
# Sign-off settings common to the lane's configurations
# ==========================================================================

# ---- Port budgets ----------------------------------------------------------

# Derived from the top's budgets and wiring in constraints/dsk_lane_func.sdc

[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.0, 0.46]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "lane_status*"
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "wr_start"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "delay_*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "lane_enable"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ---- Structure -------------------------------------------------------------

[[allow]]
what = "constant_output"
names = ["lane_status[6]", "lane_status[7]", "lane_status[15]"]
reason = "lane_status[7:6] are unused and read 0, and the 7-bit occupancy leaves lane_status[15] at 0"

# ---- Macros ----------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/model/fakeregfile_64x64.sv"]

# ---- Scan ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched in the layout"

# ---- Crossings -------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["wr_start"]
to     = ["u_write.u_start_sync.meta"]
reason = "the start event is a level held until reset, taken on lane_clk through dsk_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pointer.read_gray", "u_pointer.reference", "u_write.pointer[6]", "u_write.seen", "u_write.write_enable", "u_write.write_gray"]
reason = "Gray pointers and single flags pass dsk_sync; the reference is static once taken, pointer[6] is the write pointer's Gray MSB merged with its binary MSB, and write_enable is the write side's run flag under the name of the port it drives"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lane_rst_n"]
to     = ["u_write.u_reset_sync.held", "u_write.u_reset_sync.meta"]
modes  = ["func"]
reason = "the write side's reset is asserted at once and released through dsk_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["lane_rst_n"]
to     = ["u_read.u_lane_reset_sync.held", "u_read.u_lane_reset_sync.meta"]
modes  = ["func"]
reason = "the read side's lane reset is asserted at once and released through dsk_reset_sync on core_clk"

[[crossing]]
scheme = "other"
from   = ["u_write.marks"]
to     = ["u_valid.read_ok"]
reason = "each valid mark is written with its buffer word at the write pointer and read at least the start depth of 8 words later, so it is stable when read, like the regfile word it marks"
