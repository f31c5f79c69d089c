# ==========================================================================
# Makefile
# Flow, views and checks of the skew aligner
# ==========================================================================

export FLOW_HOME ?= /opt/orfs/flow
# Threads of every flow stage and of the top's repair round, pinned so that
# a rebuild repeats its database. Twelve leave three of the machine's
# fifteen cores to the sign-off run that goes beside the top's flow.
FLOW_THREADS     := 12
BUILD            := $(CURDIR)/build
PLATFORM_LIBS    := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# whole list goes on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(DONT_USE)'
LANE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dsk_lane/config.mk WORK_HOME=$(BUILD)/dsk_lane
TOP  = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dsk_top/config.mk WORK_HOME=$(BUILD)/dsk_top \
       DONT_USE_CELLS='$(TOP_DONT_USE)' DSK_RAM_HOLD_MARGIN=$(RAM_HOLD_MARGIN)

# The top is laid out from the patched copy of mk/eco.mk, which adds the
# slip interrupt to the shared RTL, with that copy's functional SDC
TOP_PATCHED = DSK_SOURCES='$(ECO_TOP_SOURCES)' SDC_FILE=$(ECO_TOP_SDC) DSK_TOP_SDC=$(ECO_TOP_SDC)

# The top frees the HB delay cells of the *xp* group: each converter bit
# needs about 150 ps of hold delay ahead of its lane at SS.
TOP_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* N*xp*_ASAP7* INVxp*_ASAP7* \
                MAJIxp*_ASAP7* HAxp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*

# Extra hold margin at the pins of the estimator's RAMs (ps), whose view
# is typical-only (specification, section 6.3)
RAM_HOLD_MARGIN := 10

LANE_RESULTS = $(BUILD)/dsk_lane/results/asap7/dsk_lane/base
LANE_ECO     = $(BUILD)/dsk_lane/results/asap7/dsk_lane/eco
# The hold round on the routed lane (make lane-hold) writes the variant
# hold, which the views, sign-off, the top, the checks and the hand-off read
LANE_HOLD    = $(BUILD)/dsk_lane/results/asap7/dsk_lane/hold
# Register-to-register hold margin of that round at FF (ps)
LANE_HOLD_MARGIN := 12
# Views of an earlier stage (DSK_VIEW_STAGE) come from the flow's results
LANE_VIEW_RESULTS = $(if $(filter-out 6_final,$(or $(DSK_VIEW_STAGE),6_final)),$(LANE_RESULTS),$(LANE_HOLD))
TOP_RESULTS  = $(BUILD)/dsk_top/results/asap7/dsk_top/base
# The top's repair round on its routed database (make top-eco) writes the
# variant eco, which sign-off, the checks and the hand-off read
TOP_ECO      = $(BUILD)/dsk_top/results/asap7/dsk_top/eco
CHECK_TOP_RESULTS   ?= $(TOP_ECO)
SCAN_TOP_FINAL      ?= $(TOP_ECO)/6_final.v
HANDOFF_TOP_RESULTS ?= $(TOP_ECO)
CI_RESULTS   = $(BUILD)/dsk_lane/results/asap7/dsk_lane/ci
TOP_CI_SYNTH = $(BUILD)/dsk_top/results/asap7/dsk_top/ci/1_2_yosys.v
LANE_VIEWS   = $(BUILD)/dsk_lane/views

# Early sign-off takes the most advanced database or netlist at hand
LANE_EARLY = $(firstword $(wildcard $(LANE_RESULTS)/3_place.odb $(CI_RESULTS)/3_3_place_gp.odb))
TOP_EARLY  = $(firstword $(wildcard $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/1_2_yosys.v) $(TOP_CI_SYNTH))

.PHONY: lane-synth lane-floorplan lane-place lane-views lane top-synth top-floorplan top-place top
.PHONY: ci-flow ci-top-synth check-floorplan check-floorplan-case early-lane early-top images
.PHONY: clean-lane clean-top

# ==========================================================================
# Lane partition
# ==========================================================================

lane-synth:
	$(LANE) synth

lane-floorplan:
	$(LANE) floorplan

lane-place:
	$(LANE) place

.PHONY: lane-cts lane-grt lane-route lane-final lane-eco lane-signoff

lane-cts:
	$(LANE) cts

lane-grt:
	$(LANE) grt

lane-route:
	$(LANE) route

# Routed, filled, reported and streamed. ORFS is not called at all while
# the stamp matches the inputs' contents, because its GDS merge hangs on a
# phony target and runs on every call, which gives the GDS a new checksum.
# A rebuild empties the level's results, logs, reports and objects first.
# ORFS decides on dates alone, so every stage then runs as from a clean
# checkout and no result of an earlier run is left beside the new ones.
# Touching the sources instead would move dates that other targets read.
lane-final:
	$(STAMP) --stamp $(LANE_STAMPS)/final.json --inputs $(LANE_FLOW_INPUTS) \
	    --outputs $(call final_files,$(LANE_RESULTS)) --clean $(call flow_folders,dsk_lane) \
	    -- $(LANE) finish

# A hold round on the routed lane (lane_hold_eco.tcl), then the flow's
# final report and GDS of the mended database as the variant hold
.PHONY: lane-hold lane-hold-round
lane-hold: lane-final
	$(STAMP) --stamp $(LANE_STAMPS)/hold.json --inputs $(LANE_HOLD_INPUTS) \
	    --variable LANE_HOLD_MARGIN=$(LANE_HOLD_MARGIN) \
	    --outputs $(call final_files,$(LANE_HOLD)) --clean $(call hold_folders,dsk_lane) \
	    -- $(MAKE) --no-print-directory lane-hold-round

lane-hold-round:
	rm -rf $(call hold_folders,dsk_lane)
	mkdir -p $(LANE_HOLD) $(BUILD)/dsk_lane/logs/asap7/dsk_lane/hold
	DSK_ECO_IN=$(LANE_RESULTS) DSK_ECO_OUT=$(LANE_HOLD) DSK_HOLD_MARGIN=$(LANE_HOLD_MARGIN) \
	    DSK_THREADS=$(FLOW_THREADS) DSK_FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	    flow/scripts/eco_round.sh $(BUILD)/dsk_lane/logs/asap7/dsk_lane/hold/6_0_hold.log \
	    flow/scripts/lane_hold_eco.tcl
	cp $(LANE_HOLD)/6_1_fill.sdc $(LANE_HOLD)/6_final.sdc
	$(LANE) FLOW_VARIANT=hold do-6_report do-gds
	DSK_HOLD_DB=$(LANE_HOLD)/6_final.odb DSK_HOLD_SPEF=$(LANE_HOLD)/6_final.spef \
	    DSK_HOLD_SDC=constraints/dsk_lane_func.sdc DSK_HOLD_MARGIN=$(LANE_HOLD_MARGIN) \
	    DSK_HOLD_LIST=$(LANE_HOLD)/hold_list_after.txt \
	    openroad -exit -no_init flow/scripts/lane_hold_list.tcl \
	    > $(BUILD)/dsk_lane/logs/asap7/dsk_lane/hold/6_9_hold_after.log 2>&1
	grep -h "^Lane hold list: " $(BUILD)/dsk_lane/logs/asap7/dsk_lane/hold/6_9_hold_after.log

# Views of an earlier stage (DSK_VIEW_STAGE) never pass for the routed lane's.
# Each corner is written in a session of its own, the three side by side.
lane-views: lane-hold
	$(STAMP) --stamp $(LANE_STAMPS)/views.json --inputs $(LANE_VIEW_INPUTS) \
	    --outputs $(LANE_VIEW_FILES) --variable DSK_VIEW_STAGE=$(DSK_VIEW_STAGE) \
	    -- sh -c 'mkdir -p $(LANE_VIEWS) && pids= && for corner in slow typical fast; do \
	        DSK_VIEW_CORNER=$$corner DSK_RESULTS=$(LANE_VIEW_RESULTS) DSK_VIEWS_DIR=$(LANE_VIEWS) \
	        openroad -exit -no_init flow/scripts/lane_views.tcl \
	            > $(LANE_VIEWS)/views_$$corner.log 2>&1 & pids="$$pids $$!"; \
	    done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status'

lane: lane-views

# Slew repair on the routed lane by splitting each net over the limit, then
# the flow's final report and GDS of the repaired database as the variant
# eco. Its detailed routing goes over the whole lane and did not converge
# in its trial (R4), so the hand-off is still the flow's result.
lane-eco: lane-final
	mkdir -p $(LANE_ECO) $(BUILD)/dsk_lane/logs/asap7/dsk_lane/eco
	DSK_ECO_IN=$(LANE_RESULTS) DSK_ECO_OUT=$(LANE_ECO) DSK_THREADS=$(FLOW_THREADS) \
	    openroad -exit -no_init flow/scripts/lane_slew_split.tcl \
	    > $(BUILD)/dsk_lane/logs/asap7/dsk_lane/eco/6_0_eco.log 2>&1
	cp $(LANE_ECO)/6_1_fill.sdc $(LANE_ECO)/6_final.sdc
	$(LANE) FLOW_VARIANT=eco do-6_report do-gds

# Renames the nets that kept an output port's name behind a scan output
# buffer; only T3's database, built before scan_out_buffers.tcl renamed
# them itself, needs it
top-port-nets:
	DSK_RESULTS=$(TOP_RESULTS) openroad -exit -no_init flow/scripts/port_net_names.tcl

# The routed lane and its whole sign-off run
lane-signoff: lane-views
	signoff run signoff/dsk_lane.toml

LANE_REPORTS = $(BUILD)/dsk_lane/reports/asap7/dsk_lane/hold
LANE_LOGS    = $(BUILD)/dsk_lane/logs/asap7/dsk_lane/base
LANE_HOLD_LOGS = $(BUILD)/dsk_lane/logs/asap7/dsk_lane/hold
LANE_ROUTE   = $(LANE_LOGS)

.PHONY: lane-report lane-image top-image top-ir-map top-port-nets

# Key lines of the routed lane's reports and of its last sign-off run
lane-report:
	{ echo "Commit $$(git rev-parse --short HEAD)"; \
	  grep -h "^Design area" $(LANE_HOLD_LOGS)/6_report.log; \
	  grep -h -A3 "Cell type report" $(LANE_HOLD_LOGS)/6_report.log | tail -1; \
	  grep -h "^  Total " $(LANE_HOLD_LOGS)/6_report.log | tail -1; \
	  grep -h "^Lane hold list: " $(LANE_HOLD_LOGS)/6_9_hold_after.log; \
	  cat $(LANE_REPORTS)/6_lane_timing.txt; \
	  sed -n '1,12p' $(LANE_REPORTS)/6_clocks.txt; \
	  grep -h -E "^ *[0-9.]+ +[0-9.]+ latency|^ +[0-9.]+ skew" $(LANE_REPORTS)/6_clocks.txt; \
	  grep -h "^Total " $(LANE_ROUTE)/5_1_grt.log | tail -1; \
	  grep -h "Number of violations" $(LANE_ROUTE)/5_2_route.log | tail -1; \
	  python3 -c "import json; r = json.load(open('$(BUILD)/signoff/dsk_lane/report.json')); \
	      print('Sign-off', r['verdict'], *[n + ':' + c['status'] for n, c in r['checks'].items() \
	      if c['status'] not in ('pass', 'n/a')])"; \
	} > $(BUILD)/dsk_lane/report_be.txt
	cat $(BUILD)/dsk_lane/report_be.txt

# Pictures of the routed levels, reduced to 64 colours
lane-image:
	QT_QPA_PLATFORM=offscreen DSK_ODB=$(LANE_HOLD)/6_final.odb DSK_IMAGE=$(BUILD)/dsk_lane/route.png \
	    openroad -exit -no_init flow/scripts/route_image.tcl > $(BUILD)/dsk_lane/route_image.log 2>&1
	convert $(BUILD)/dsk_lane/route.png -resize 1000x -colors 64 PNG8:runs/route_dsk_lane.png

top-image:
	QT_QPA_PLATFORM=offscreen DSK_ODB=$(TOP_ECO)/6_final.odb DSK_IMAGE=$(BUILD)/dsk_top/route.png \
	    openroad -exit -no_init flow/scripts/route_image.tcl > $(BUILD)/dsk_top/route_image.log 2>&1
	convert $(BUILD)/dsk_top/route.png -resize 1000x -colors 64 PNG8:runs/route_dsk_top.png

# Static drop at the top from its last sign-off run, at TT (0.7 V), with
# the lanes' and RAMs' currents, against the top's 2.5% share
top-ir-map:
	python3 scripts/ir_map.py $(BUILD)/signoff/dsk_top/ir --supply 0.7 --limit 2.5 \
	    --width 274.752 --height 288.9 --png runs/ir_dsk_top.png

clean-lane:
	rm -rf $(BUILD)/dsk_lane

# ==========================================================================
# Top
# ==========================================================================

top-synth: lane-views eco-source
	$(TOP) $(TOP_PATCHED) synth

top-floorplan: top-synth
	$(TOP) $(TOP_PATCHED) floorplan

top-place: top-floorplan
	$(TOP) $(TOP_PATCHED) place

.PHONY: top-cts top-route top-final top-eco top-signoff

top-cts: top-place
	$(TOP) $(TOP_PATCHED) cts

top-route: top-cts
	$(TOP) $(TOP_PATCHED) route

# Routed, filled, reported and streamed with the lane's GDS, on the stamp
# and clean start of the lane. The stage targets above keep ORFS's date
# rules and serve partial trial runs.
top-final: lane-views eco-source
	$(STAMP) --stamp $(TOP_STAMPS)/final.json --inputs $(TOP_FLOW_INPUTS) \
	    --variable RAM_HOLD_MARGIN=$(RAM_HOLD_MARGIN) \
	    --outputs $(call final_files,$(TOP_RESULTS)) --clean $(call flow_folders,dsk_top) \
	    -- $(TOP) $(TOP_PATCHED) finish

top: top-final

# A repair round on the routed top (top_eco.tcl), then the flow's final
# report and GDS of the repaired database as the variant eco, which the
# top's sign-off reads. A round with nothing to repair keeps the routing.
.PHONY: top-eco-round
top-eco: top-final
	$(STAMP) --stamp $(TOP_STAMPS)/eco.json --inputs $(TOP_ECO_INPUTS) \
	    --variable RAM_HOLD_MARGIN=$(RAM_HOLD_MARGIN) \
	    --outputs $(call final_files,$(TOP_ECO)) --clean $(call eco_folders,dsk_top) \
	    -- $(MAKE) --no-print-directory top-eco-round

top-eco-round:
	rm -rf $(call eco_folders,dsk_top)
	mkdir -p $(TOP_ECO) $(BUILD)/dsk_top/logs/asap7/dsk_top/eco
	DSK_ECO_IN=$(TOP_RESULTS) DSK_ECO_OUT=$(TOP_ECO) DSK_LANE_VIEWS=$(LANE_VIEWS) DSK_TOP_SDC=$(ECO_TOP_SDC) \
	    DSK_THREADS=$(FLOW_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' DSK_FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	    DSK_RAM_HOLD_MARGIN=$(RAM_HOLD_MARGIN) \
	    flow/scripts/eco_round.sh $(BUILD)/dsk_top/logs/asap7/dsk_top/eco/6_0_eco.log flow/scripts/top_eco.tcl
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_ECO)/1_2_yosys.v
	$(TOP) $(TOP_PATCHED) FLOW_VARIANT=eco do-6_report do-gds

# The levels check reads the lane's own sign-off run
top-signoff: lane-signoff top-eco
	signoff run signoff/dsk_top_irq.toml

clean-top:
	rm -rf $(BUILD)/dsk_top

# ==========================================================================
# Checks
# ==========================================================================

# Lane through global placement only, without timing-driven or routability
# passes, so that it fits in CI's time. The faulty floorplan must fail the
# floorplan check.
ci-flow:
	$(LANE) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 \
	    REMOVE_ABC_BUFFERS=1 3_3_place_gp
	DSK_LEVEL=dsk_lane DSK_ODB=$(CI_RESULTS)/3_3_place_gp.odb \
	    DSK_MACRO_LIBS=$(PLATFORM_LIBS)/fakeregfile_64x64.lib \
	    openroad -exit -no_init flow/scripts/ci_checks.tcl
	DSK_LEVEL=dsk_lane DSK_ODB=$(CI_RESULTS)/3_3_place_gp.odb \
	    openroad -exit -no_init scripts/check_floorplan.tcl
	@echo "Faulty floorplan from tests/cases/floorplan_faults.tcl, which must fail:"
	! DSK_LEVEL=dsk_lane DSK_ODB=$(CI_RESULTS)/3_3_place_gp.odb \
	    DSK_CASE=tests/cases/floorplan_faults.tcl \
	    openroad -exit -no_init scripts/check_floorplan.tcl

# The top's netlist without the lane's views, for early sign-off in CI
ci-top-synth:
	$(TOP) FLOW_VARIANT=ci $(TOP_CI_SYNTH)

check-floorplan:
	DSK_LEVEL=dsk_lane DSK_ODB=$(LANE_RESULTS)/3_place.odb \
	    openroad -exit -no_init scripts/check_floorplan.tcl
	DSK_LEVEL=dsk_top DSK_ODB=$(TOP_RESULTS)/3_place.odb \
	    openroad -exit -no_init scripts/check_floorplan.tcl

# The faulty floorplan must fail the check
check-floorplan-case:
	@echo "Faulty floorplan from tests/cases/floorplan_faults.tcl, which must fail:"
	! DSK_LEVEL=dsk_lane DSK_ODB=$(LANE_RESULTS)/3_place.odb \
	    DSK_CASE=tests/cases/floorplan_faults.tcl \
	    openroad -exit -no_init scripts/check_floorplan.tcl

early-lane:
	signoff run signoff/dsk_lane.toml --early $(LANE_EARLY)

early-top:
	$(if $(wildcard $(TOP_EARLY)),,$(MAKE) ci-top-synth)
	signoff run signoff/dsk_top.toml --early $(TOP_EARLY)

images:
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen DSK_ODB=$(LANE_RESULTS)/3_place.odb DSK_IMAGE=runs/place_dsk_lane.png \
	    openroad -exit -no_init flow/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen DSK_ODB=$(TOP_RESULTS)/3_place.odb DSK_IMAGE=runs/place_dsk_top.png \
	    openroad -exit -no_init flow/scripts/save_image.tcl

# ==========================================================================
# Project checks
# ==========================================================================

include mk/checks.mk
include mk/scan.mk
include mk/handoff.mk
include mk/stamps.mk
include mk/eco.mk
include mk/eco_lane.mk
include mk/eco_top.mk
include mk/phase.mk

# ==========================================================================
# Continuous integration
# ==========================================================================

# Function checks of both levels and of the top's patched ECO copy, the
# model's self-test, the lane through global placement and early sign-off
# of both levels
SIGNOFF_FLAGS ?=

ci:
	signoff run signoff/dsk_lane.toml --only lock,design,bench,coverage,mutants $(SIGNOFF_FLAGS)
	signoff run signoff/dsk_top.toml --only lock,design,bench,coverage,mutants $(SIGNOFF_FLAGS)
	$(MAKE) eco-source
	signoff run signoff/dsk_top_irq.toml --only lock,design,bench $(SIGNOFF_FLAGS)
	python3 -m model.selftest
	$(MAKE) ci-flow
	signoff run signoff/dsk_lane.toml --early $(CI_RESULTS)/3_3_place_gp.odb
	$(MAKE) ci-top-synth
	signoff run signoff/dsk_top.toml --early $(TOP_CI_SYNTH)

# ==========================================================================
# Sign-off
# ==========================================================================

# Every level from a clean checkout to GDS with its sign-off run, and the
# project's own checks and the scan shift simulations, as
# scripts/make_signoff.sh arranges them: the lane's sign-off beside the
# top's flow, the checks and simulations beside the top's sign-off. Its
# jobs fill the cores that the flow beside it leaves free.
.PHONY: signoff
LANE_SIGNOFF_JOBS := 3
TOP_SIGNOFF_JOBS  := 10
signoff:
	MAKE='$(MAKE)' BUILD=$(BUILD) FLOW_THREADS=$(FLOW_THREADS) LANE_SIGNOFF_JOBS=$(LANE_SIGNOFF_JOBS) \
	    TOP_SIGNOFF_JOBS=$(TOP_SIGNOFF_JOBS) SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' sh scripts/make_signoff.sh
