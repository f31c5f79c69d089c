# ==========================================================================
# eco_top.mk
# Release 1.2's top ECO, and the checks of the patched copy
# ==========================================================================

# Included by the Makefile after mk/eco.mk, whose patched copy and
# synthesis it reads. top-irq-eco and top-irq-signoff are release 1.2's
# slip interrupt ECO on release 1.1's repaired top, which wrote the variant
# irq. They run at commit 46963ee; since the top is laid out from the
# patched copy, make signoff and CI no longer call them.

TOP_IRQ      = $(ECO_RESULTS)
TOP_IRQ_LOGS = $(BUILD)/dsk_top/logs/asap7/dsk_top/irq

.PHONY: top-irq-eco top-irq-eco-round top-irq-signoff eco-checks eco-check-case eco-check-top-ir eco-check-cases eco-scan-sims

TOP_IRQ_INPUTS = $(TOP_ECO_INPUTS) $(call final_files,$(TOP_ECO)) flow/scripts/top_irq_eco.tcl \
                 $(ECO_TOP_SDC) $(TOP_IRQ)/1_2_yosys.v

# Only the layout's results are removed before a rebuild, since the
# patched synthesis shares the variant folder
TOP_IRQ_OUTPUTS = $(addprefix $(TOP_IRQ)/,6_1_fill.odb 6_1_fill.sdc 6_1_merged.gds eco_nets.txt) \
                  $(call final_files,$(TOP_IRQ)) $(TOP_IRQ)/6_final.def $(TOP_IRQ)/eco_route_drc.rpt*

top-irq-eco: top-eco eco-synth
	$(STAMP) --stamp $(TOP_STAMPS)/irq.json --inputs $(TOP_IRQ_INPUTS) \
	    --variable RAM_HOLD_MARGIN=$(RAM_HOLD_MARGIN) \
	    --outputs $(call final_files,$(TOP_IRQ)) \
	    --clean $(TOP_IRQ_OUTPUTS) $(TOP_IRQ_LOGS) $(BUILD)/dsk_top/reports/asap7/dsk_top/irq \
	    -- $(MAKE) --no-print-directory top-irq-eco-round

top-irq-eco-round:
	mkdir -p $(TOP_IRQ) $(TOP_IRQ_LOGS)
	DSK_ECO_IN=$(TOP_ECO) DSK_ECO_OUT=$(TOP_IRQ) DSK_ECO_SDC=$(ECO_TOP_SDC) \
	    DSK_ECO_SYNTH=$(TOP_IRQ)/1_2_yosys.v DSK_LANE_VIEWS=$(LANE_VIEWS) DSK_THREADS=$(FLOW_THREADS) \
	    DONT_USE_CELLS='$(TOP_DONT_USE)' DSK_FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	    openroad -exit -no_init flow/scripts/top_irq_eco.tcl > $(TOP_IRQ_LOGS)/6_0_eco.log 2>&1
	cp $(TOP_IRQ)/6_1_fill.sdc $(TOP_IRQ)/6_final.sdc
	$(TOP) FLOW_VARIANT=irq do-6_report do-gds

top-irq-signoff: top-irq-eco lane-signoff
	signoff run signoff/dsk_top_eco.toml

# ==========================================================================
# Checks
# ==========================================================================

# The project's checks and scan simulations, run inside the patched copy,
# so that they read its RTL, benches and constraints, on the repaired top
# and the lane. Every check runs and reports, also after one has
# failed, and the target then fails.
ECO_CHECK_VARS = CHECK_TOP_RESULTS=$(TOP_ECO) CHECK_LANE_RESULTS=$(LANE_HOLD) \
                 CHECK_TOP_SIGNOFF=$(BUILD)/signoff/dsk_top_irq CHECK_LANE_SIGNOFF=$(BUILD)/signoff/dsk_lane \
                 RAM_HOLD_MARGIN=$(RAM_HOLD_MARGIN)

eco-checks: eco-source eco-check-case
	$(MAKE) --no-print-directory -k -C $(ECO_SOURCE) checks-beside $(ECO_CHECK_VARS)

# The four-state check of the copy must fail when hirq is left unknown
eco-check-case: eco-source
	@if DSK_WORK=$(BUILD)/eco/checks/reset_x_case scripts/check_reset_x_eco.sh \
	        tests/cases/check_reset_x_eco/dsk_ahb_slave.sv > $(BUILD)/eco/reset_x_case.log 2>&1; then \
	    echo "FAIL  reset_x_eco: passed its bad input"; exit 1; \
	fi
	@grep -m 1 '^FAIL  hirq unknown' $(BUILD)/eco/reset_x_case.log \
	    || { echo "FAIL  reset_x_eco: not failed on hirq, see $(BUILD)/eco/reset_x_case.log"; exit 1; }

# Each own check on its bad input inside the patched copy, on the repaired
# top and the lane's hold round (after make signoff)
eco-check-cases: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) check-cases $(ECO_CHECK_VARS)

eco-check-top-ir: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) check-top-ir $(ECO_CHECK_VARS)

eco-scan-sims: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) scan-sim-lane scan-sim-top scan-sim-cut \
	    SCAN_TOP_FINAL=$(TOP_ECO)/6_final.v SCAN_LANE_FINAL=$(LANE_HOLD)/6_final.v \
	    SCAN_LANE_FINAL_ODB=$(LANE_HOLD)/6_final.odb \
	    SCAN_VIEWS=$(LANE_VIEWS)
