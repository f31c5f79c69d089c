# ==========================================================================
# scan.mk
# Scan stitching and shift simulation of both levels
# ==========================================================================

# Included by the Makefile, or run alone with make -f mk/scan.mk. The
# stitch works on copies of the placed databases in build/scan, never on the
# flow's own results. Other databases can be given on the command line,
# for example SCAN_LANE_ODB=.../3_5_place_dp.odb.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON    ?= python3

SCAN_BUILD    := $(CURDIR)/build/scan
SCAN_NLDM     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LANE_ODB ?= $(CURDIR)/build/dsk_lane/results/asap7/dsk_lane/base/3_place.odb
SCAN_TOP_ODB  ?= $(CURDIR)/build/dsk_top/results/asap7/dsk_top/base/3_place.odb
SCAN_VIEWS    ?= $(CURDIR)/build/dsk_lane/views

# The shift simulations run on the final netlists, whose chains were
# stitched in the flow and then met the tree, hold repair and routing: the
# lane's of its hold round (variant hold), the top's of its repair round
# (variant eco), which sign-off reads
SCAN_LANE_FINAL ?= $(CURDIR)/build/dsk_lane/results/asap7/dsk_lane/hold/6_final.v
SCAN_TOP_FINAL  ?= $(CURDIR)/build/dsk_top/results/asap7/dsk_top/eco/6_final.v

SCAN_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard $(SCAN_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
SCAN_LANE_LIBS := $(SCAN_CELL_LIBS) $(SCAN_NLDM)/fakeregfile_64x64.lib
SCAN_TOP_LIBS  := $(SCAN_CELL_LIBS) $(SCAN_NLDM)/fakeram7_128x64.lib $(SCAN_BUILD)/top/input/dsk_lane_slow.lib

SCAN_LANE := $(SCAN_BUILD)/lane
SCAN_TOP  := $(SCAN_BUILD)/top
SCAN_CUT  := $(SCAN_BUILD)/cut

.PHONY: scan-stitch-lane scan-stitch-top scan-sim-lane scan-sim-top scan-sim-cut clean-scan

# ==========================================================================
# Stitching
# ==========================================================================

scan-stitch-lane: $(SCAN_LANE)/dsk_lane.v

$(SCAN_LANE)/dsk_lane.v: $(SCAN_LANE_ODB) flow/scripts/scan_stitch.tcl
	mkdir -p $(SCAN_LANE)/input
	cp $(SCAN_LANE_ODB) $(SCAN_LANE)/input/placed.odb
	cp $(dir $(SCAN_LANE_ODB))sync_instances.txt $(SCAN_LANE)/input/
	DSK_SCAN_ODB=$(SCAN_LANE)/input/placed.odb DSK_SCAN_LIBS='$(SCAN_LANE_LIBS)' \
	    DSK_SCAN_OUT=$(SCAN_LANE) \
	    openroad -exit -no_init flow/scripts/scan_stitch.tcl > $(SCAN_LANE)/stitch.log 2>&1 \
	    || (tail -5 $(SCAN_LANE)/stitch.log; rm -f $@; exit 1)
	grep "^Scan" $(SCAN_LANE)/stitch.log

scan-stitch-top: $(SCAN_TOP)/dsk_top.v

$(SCAN_TOP)/dsk_top.v: $(SCAN_TOP_ODB) $(SCAN_VIEWS)/dsk_lane_slow.lib flow/scripts/scan_stitch.tcl
	mkdir -p $(SCAN_TOP)/input
	cp $(SCAN_TOP_ODB) $(SCAN_TOP)/input/placed.odb
	cp $(dir $(SCAN_TOP_ODB))sync_instances.txt $(SCAN_VIEWS)/dsk_lane_slow.lib $(SCAN_TOP)/input/
	DSK_SCAN_ODB=$(SCAN_TOP)/input/placed.odb DSK_SCAN_LIBS='$(SCAN_TOP_LIBS)' \
	    DSK_SCAN_OUT=$(SCAN_TOP) \
	    openroad -exit -no_init flow/scripts/scan_stitch.tcl > $(SCAN_TOP)/stitch.log 2>&1 \
	    || (tail -5 $(SCAN_TOP)/stitch.log; rm -f $@; exit 1)
	grep "^Scan" $(SCAN_TOP)/stitch.log

# ==========================================================================
# Shift simulation
# ==========================================================================

scan-sim-lane: $(SCAN_LANE_FINAL)
	$(PYTHON) scripts/scan_shift_sim.py $(SCAN_LANE_FINAL) --top dsk_lane \
	    --out $(SCAN_BUILD)/sim_lane

# The top's chains 0 to 15 run through the lane's final netlist
scan-sim-top: $(SCAN_TOP_FINAL) $(SCAN_LANE_FINAL)
	$(PYTHON) scripts/scan_shift_sim.py $(SCAN_TOP_FINAL) --top dsk_top \
	    --block $(SCAN_LANE_FINAL) --out $(SCAN_BUILD)/sim_top

# The cut chain must fail, and on chain 2. The cut is made in the routed
# lane, whose chains the flow stitched: stitching its placed database again
# gave scan outputs with two drivers.
SCAN_LANE_FINAL_ODB ?= $(CURDIR)/build/dsk_lane/results/asap7/dsk_lane/hold/6_final.odb

scan-sim-cut: $(SCAN_LANE_FINAL_ODB)
	mkdir -p $(SCAN_CUT)
	DSK_SCAN_ODB=$(SCAN_LANE_FINAL_ODB) DSK_SCAN_CUT=$(SCAN_CUT)/dsk_lane.v \
	    openroad -exit -no_init tests/cases/scan_cut_chain.tcl > $(SCAN_CUT)/cut.log 2>&1
	if $(PYTHON) scripts/scan_shift_sim.py $(SCAN_CUT)/dsk_lane.v --top dsk_lane \
	        --out $(SCAN_BUILD)/sim_cut > $(SCAN_CUT)/result.txt; then \
	    cat $(SCAN_CUT)/result.txt; echo "Cut chain passed the shift check"; exit 1; \
	fi
	cat $(SCAN_CUT)/result.txt
	grep -q "^FAIL  chain  2 .*not connected" $(SCAN_CUT)/result.txt

clean-scan:
	rm -rf $(SCAN_BUILD)
