# ==========================================================================
# phase.mk
# Lane clock duty-cycle slack, lane alone and flat
# ==========================================================================

# Included by the Makefile. Reads the lane's hold round and the top's
# repair round with the patched copy's SDC, and builds nothing. Every
# input can be given on the command line, and PHASE_LEVELS=lane times the
# lane alone before the top exists.

PHASE_BUILD        := $(CURDIR)/build/phase
PHASE_LANE_RESULTS ?= $(CURDIR)/build/dsk_lane/results/asap7/dsk_lane/hold
PHASE_TOP_RESULTS  ?= $(CURDIR)/build/dsk_top/results/asap7/dsk_top/eco
PHASE_LANE_SDC     ?= constraints/dsk_lane_func.sdc
PHASE_TOP_SDC      ?= $(CURDIR)/build/eco/src/constraints/dsk_top_func.sdc
PHASE_LEVELS       ?= lane flat

# The lane alone one corner per session, flat both corners in a session.
# Each high phase (percent) gets a session of its own.
PHASE_RUNS = $(if $(filter lane,$(PHASE_LEVELS)),$(foreach corner,slow fast,$(foreach high,45 50 55,lane_$(corner)_$(high)))) \
             $(if $(filter flat,$(PHASE_LEVELS)),$(foreach high,45 50 55,flat_$(high)))

PHASE_LANE_SETTINGS = DSK_PHASE_LEVEL=lane DSK_PHASE_SDC=$(PHASE_LANE_SDC) \
                      DSK_LANE_NETLIST=$(PHASE_LANE_RESULTS)/6_final.v \
                      DSK_LANE_PARASITICS=$(PHASE_LANE_RESULTS)/6_final.spef
PHASE_FLAT_SETTINGS = DSK_PHASE_LEVEL=flat DSK_PHASE_SDC=$(PHASE_TOP_SDC) \
                      DSK_TOP_NETLIST=$(PHASE_TOP_RESULTS)/6_final.v \
                      DSK_TOP_PARASITICS=$(PHASE_TOP_RESULTS)/6_final.spef \
                      DSK_LANE_NETLIST=$(PHASE_LANE_RESULTS)/6_final.v \
                      DSK_LANE_PARASITICS=$(PHASE_LANE_RESULTS)/6_final.spef

.PHONY: report-lane-phase

# Results of an earlier run are removed first, so that the table never
# takes a figure that this run did not time
report-lane-phase:
	@mkdir -p $(PHASE_BUILD)
	@rm -f $(PHASE_BUILD)/lane_*.txt $(PHASE_BUILD)/flat_*.txt
	@failed=0; \
	for run in $(PHASE_RUNS); do \
	    set -- $$(echo $$run | tr _ ' '); \
	    if [ $$1 = lane ]; then \
	        settings="$(PHASE_LANE_SETTINGS) DSK_PHASE_CORNER=$$2 DSK_PHASE_HIGH=$$3"; \
	    else \
	        settings="$(PHASE_FLAT_SETTINGS) DSK_PHASE_HIGH=$$2"; \
	    fi; \
	    env $$settings DSK_PHASE_OUT=$(PHASE_BUILD)/$$run.txt \
	        sta -exit -no_init scripts/lane_clock_phase.tcl > $(PHASE_BUILD)/$$run.log 2>&1 \
	        || { failed=1; rm -f $(PHASE_BUILD)/$$run.txt; }; \
	    grep -E '^(FAIL|RESULT|INFO  (lane|flat),)' $(PHASE_BUILD)/$$run.log; \
	done; \
	DSK_PHASE_LEVEL=table DSK_PHASE_DIR=$(PHASE_BUILD) DSK_PHASE_LEVELS='$(PHASE_LEVELS)' \
	    sta -exit -no_init scripts/lane_clock_phase.tcl > $(PHASE_BUILD)/table.log 2>&1 || failed=1; \
	grep -v -E '^(OpenSTA|License|This |under |$$)' $(PHASE_BUILD)/table.log; \
	exit $$failed
