# ==========================================================================
# config.mk
# ORFS settings of the aligner top
# ==========================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
LANE_VIEWS  ?= $(PROJECT_DIR)/build/dsk_lane/views

export PLATFORM    = asap7
export DESIGN_NAME = dsk_top

# ---- Sources and constraints -----------------------------------------------

# The lane is a black box here, known from its Liberty view
DSK_SOURCES ?= $(filter-out $(PROJECT_DIR)/rtl/dsk_lane% $(PROJECT_DIR)/rtl/dsk_eb_ram.sv, \
                 $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(DSK_SOURCES)

# The flow leaves scan_en and test_mode free in the functional SDC
export SDC_FILE      = $(PROJECT_DIR)/constraints/dsk_top_func.sdc
export DSK_SCAN_FREE = 1
# The converter budget reads the lanes' mean clock arrival from their views
export DSK_LANE_VIEWS = $(LANE_VIEWS)

# ---- Libraries and corners -------------------------------------------------

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(LANE_VIEWS)/dsk_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(LANE_VIEWS)/dsk_lane_slow.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(LANE_VIEWS)/dsk_lane_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(LANE_VIEWS)/dsk_lane_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# CI synthesizes the top before any lane is placed, so the lane stays a
# black box from its RTL there, and its regfiles need their own view.
ifeq ($(FLOW_VARIANT),ci)
export VERILOG_FILES    = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SYNTH_BLACKBOXES = dsk_lane
endif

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

export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/top_outline.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO    = 0.54 0.54
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(FLOW_SCRIPTS)/top_pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ---- Placement -------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export SETUP_SLACK_MARGIN     = 0
# The last hold repair is at global route, and extraction after detailed
# routing took about 10 ps back, so hold is repaired with 15 ps to spare.
export HOLD_SLACK_MARGIN      = 15
# Scan outputs cross up to three lanes on M7 with repeaters only in the
# channels. At the full Liberty limit their slew came out 30% over it.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export SKIP_REPORT_METRICS    = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/connect_supplies.tcl
# Chains are stitched once cells have places and before repair, which then
# buffers the new scan nets (the skip-IO hook runs before any cell is placed)
export PRE_RESIZE_TCL         = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_repair.tcl
export DSK_FLOW_SCRIPTS       = $(FLOW_SCRIPTS)

# ---- Clock tree ------------------------------------------------------------

# Port budgets follow the tree, so the flow's repair after it is replaced by
# the own hook, which reads the SDC again and repairs at both corners.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/top_clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/top_clock_repair.tcl
export DSK_TOP_SDC            = $(PROJECT_DIR)/constraints/dsk_top_func.sdc

# ---- Routing ---------------------------------------------------------------

# The router's grid counts M7 over the lanes as full, so a net whose pins
# lie on either side of a lane must go round it by the west column or the
# east strip, up to 250 um. With 30 rounds of rip-up (the flow's default)
# one or two such nets kept 114 overflows each on the lane; a trial route
# of the same database with 50 rounds ended with none.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 100 -congestion_report_iter_step 25 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_SCRIPTS)/top_lane_feeds.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/top_route_repair.tcl

# ---- Finishing -------------------------------------------------------------

LANE_GDS ?= $(PROJECT_DIR)/build/dsk_lane/results/asap7/dsk_lane/hold/6_final.gds

export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/top_final_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_report.tcl
export ADDITIONAL_GDS        = $(LANE_GDS)
