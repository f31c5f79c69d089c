# ==========================================================================
# config.mk
# ORFS settings of the lane partition
# ==========================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export PLATFORM    = asap7
export DESIGN_NAME = dsk_lane

# ---- Sources and constraints -----------------------------------------------

DSK_SOURCES ?= $(addprefix $(PROJECT_DIR)/rtl/,dsk_pkg.sv dsk_farrow_coef_pkg.sv dsk_sync.sv \
                 dsk_reset_sync.sv dsk_clock_gate.sv dsk_eb_ram.sv) \
               $(sort $(wildcard $(PROJECT_DIR)/rtl/dsk_lane*.sv))
export VERILOG_FILES = $(DSK_SOURCES)

# The flow leaves scan_en and test_mode free in the functional SDC
export SDC_FILE      = $(PROJECT_DIR)/constraints/dsk_lane_func.sdc
export DSK_SCAN_FREE = 1

# ---- Libraries and corners -------------------------------------------------

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# ---- Synthesis -------------------------------------------------------------

# Every module keeps its hierarchy, small ones too. The stock adder map and
# the early ABC pass give slow ripple adders here, so both are left out.
export SYNTH_SCRIPT            = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export DFF_LIB_FILE            = $(WC_NLDM_DFF_LIB_FILE)
export ABC_CLOCK_PERIOD_IN_PS  = 889

# ---- Floorplan -------------------------------------------------------------

export DSK_UTILIZATION     = 54
export DSK_LANE_HEIGHT     = 65
export DSK_LANE_WIDTH      = 230.58
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/lane_outline.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/lane_pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_SCRIPTS)/lane_pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# ---- Placement -------------------------------------------------------------

export PLACE_DENSITY          = 0.64
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export SETUP_SLACK_MARGIN     = 5
# A chain link between two flops on one clock leaf has 15 to 18 ps of hold
# slack at FF by itself (clock to QN against the SI hold and uncertainty).
# A 20 ps margin put a hold buffer on 3,900 such links; at 15 only the
# links between leaves take one.
export HOLD_SLACK_MARGIN      = 15
export SKIP_REPORT_METRICS    = 1
# Repair aims 20% under each slew limit: routed parasitics took a 180-load
# select net in u_window from within the limit at global route to 14% over
# it at FF (run R3)
export SLEW_MARGIN            = 20
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/lane_write_region.tcl
export DSK_WRITE_STRIP        = 30
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/connect_supplies.tcl
# Chains are stitched once cells have places and before repair, which then
# buffers the new scan nets (the skip-IO hook runs before any cell is placed)
export PRE_RESIZE_TCL         = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/lane_write_region.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_repair.tcl
export DSK_FLOW_SCRIPTS       = $(FLOW_SCRIPTS)

# ---- Clock tree ------------------------------------------------------------

# A BUFx12 LVT tree on M5. Port budgets follow the tree, so timing is
# repaired in the hook, after the constraints are read again.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/lane_cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/lane_cts_repair.tcl
export DSK_SDC                = $(SDC_FILE)
export DSK_CTS_SETUP_MARGIN   = 15

# ---- Routing ---------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER = M4

# ---- Final report ----------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/lane_final_report.tcl
