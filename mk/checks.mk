# ==========================================================================
# checks.mk
# Project checks beyond sign-off, and their bad inputs
# ==========================================================================

# Included by the Makefile, or run alone with make -f mk/checks.mk. The
# databases and netlists can be given on the command line, for example
# CHECK_LANE_ODB=.../6_final.odb CHECK_LANE_SPEF=.../6_final.spef.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECKS_BUILD       := $(CURDIR)/build/checks
# Sign-off reads the lane's hold round (variant hold) and the top's repair
# round (variant eco)
CHECK_LANE_RESULTS ?= $(CURDIR)/build/dsk_lane/results/asap7/dsk_lane/hold
CHECK_TOP_RESULTS  ?= $(CURDIR)/build/dsk_top/results/asap7/dsk_top/eco
CHECK_LANE_ODB     ?= $(CHECK_LANE_RESULTS)/6_final.odb
CHECK_TOP_ODB      ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_LANE_SPEF    ?= $(CHECK_LANE_RESULTS)/6_final.spef

# Flat checks read both levels' final netlists and extracted parasitics.
# For placed databases, give CHECK_*_NETLIST and CHECK_*_PARASITICS the
# files that the rules below write into build/checks/flat.
CHECK_FLAT            := $(CHECKS_BUILD)/flat
CHECK_TOP_NETLIST     ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_LANE_NETLIST    ?= $(CHECK_LANE_RESULTS)/6_final.v
CHECK_TOP_PARASITICS  ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_LANE_PARASITICS ?= $(CHECK_LANE_RESULTS)/6_final.spef
CHECK_MODES           ?= func shift
# Folder of the top's SDCs for flat timing
CHECK_SDC_DIR         ?= constraints

CHECK_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
              $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Library warnings that every session repeats
CHECK_QUIET := grep -v -E '^(\[WARNING STA-1212\]|Warning (1111|1140|1212)|OpenROAD|OpenSTA|Features|License|This |under |Components)'

.PHONY: checks check-gray-bus check-latency check-slvt check-channels check-reset-x check-flat-timing
.PHONY: check-flat-clocks check-ram-enable check-farrow-gate check-capture-gate check-top-ir check-converter
.PHONY: check-settings-cdc
.PHONY: check-cases

checks: checks-beside check-top-ir

# Those that do not read the top's sign-off run, which make signoff runs
# beside it
.PHONY: checks-beside
checks-beside: check-gray-bus check-latency check-slvt check-channels check-reset-x check-flat-timing \
               check-flat-clocks check-ram-enable check-farrow-gate check-capture-gate check-converter \
               check-settings-cdc

# ==========================================================================
# Checks
# ==========================================================================

check-gray-bus:
	@mkdir -p $(CHECKS_BUILD)
	@DSK_ODB=$(CHECK_LANE_ODB) DSK_SPEF=$(CHECK_LANE_SPEF) \
	    openroad -exit -no_init scripts/check_gray_bus.tcl > $(CHECKS_BUILD)/gray_bus.log 2>&1; \
	    status=$$?; $(CHECK_QUIET) $(CHECKS_BUILD)/gray_bus.log; exit $$status

check-latency:
	python3 scripts/check_latency.py --work $(CHECKS_BUILD)/latency/rtl

# Static drop at the top with each lane's current spread over its M6 pins,
# from the last sign-off runs' power of both levels
CHECK_TOP_SIGNOFF  ?= $(CURDIR)/build/signoff/dsk_top
CHECK_LANE_SIGNOFF ?= $(CURDIR)/build/signoff/dsk_lane

check-top-ir:
	python3 scripts/check_top_ir.py --odb $(CHECK_TOP_ODB) \
	    --instances $(CHECK_TOP_SIGNOFF)/power/instances.tsv \
	    --lane-report $(CHECK_LANE_SIGNOFF)/report.json --out $(CHECKS_BUILD)/top_ir

check-slvt:
	python3 scripts/check_slvt.py --top $(CHECK_TOP_ODB) --lane $(CHECK_LANE_ODB)

check-channels:
	@mkdir -p $(CHECKS_BUILD)
	@DSK_LEVEL=dsk_lane DSK_DB=$(CHECK_LANE_ODB) \
	    openroad -exit -no_init scripts/check_channels.tcl > $(CHECKS_BUILD)/channels_lane.log 2>&1; \
	    lane=$$?; $(CHECK_QUIET) $(CHECKS_BUILD)/channels_lane.log; \
	DSK_LEVEL=dsk_top DSK_DB=$(CHECK_TOP_ODB) \
	    openroad -exit -no_init scripts/check_channels.tcl > $(CHECKS_BUILD)/channels_top.log 2>&1; \
	    top=$$?; $(CHECK_QUIET) $(CHECKS_BUILD)/channels_top.log; \
	    test $$lane -eq 0 -a $$top -eq 0

check-reset-x:
	DSK_WORK=$(CHECKS_BUILD)/reset_x/rtl scripts/check_reset_x.sh

# The snapshot RAM's chip enable only where the specification asks for it
check-ram-enable:
	DSK_WORK=$(CHECKS_BUILD)/ram_enable/rtl scripts/check_ram_enable.sh

# Each lane's Farrow clock gate closed while the lane does not run
check-farrow-gate:
	DSK_WORK=$(CHECKS_BUILD)/farrow_gate/rtl scripts/check_farrow_gate.sh

# Each lane's capture clock gate open in reset and closed until the start
check-capture-gate:
	DSK_WORK=$(CHECKS_BUILD)/capture_gate/rtl scripts/check_capture_gate.sh

# The core keeps its settings from an AHB reset until the transfer after
# it, with every hclk-to-core bit of the settings crossing skewed within
# its 800 ps bound
check-settings-cdc:
	DSK_WORK=$(CHECKS_BUILD)/settings_cdc/rtl scripts/check_settings_cdc.sh

# Every mode runs, and the target fails if any of them does
check-flat-timing: $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	@failed=0; \
	for mode in $(CHECK_MODES); do \
	    DSK_MODE=$$mode DSK_TOP_NETLIST=$(CHECK_TOP_NETLIST) DSK_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	    DSK_RAM_HOLD_MARGIN=$(RAM_HOLD_MARGIN) DSK_SDC_DIR=$(CHECK_SDC_DIR) \
	    DSK_TOP_PARASITICS=$(CHECK_TOP_PARASITICS) DSK_LANE_PARASITICS=$(CHECK_LANE_PARASITICS) \
	        sta -exit -no_init scripts/check_flat_timing.tcl > $(CHECKS_BUILD)/flat_timing_$$mode.log 2>&1 \
	        || failed=1; \
	    $(CHECK_QUIET) $(CHECKS_BUILD)/flat_timing_$$mode.log; \
	done; \
	exit $$failed

check-flat-clocks: $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	@mkdir -p $(CHECKS_BUILD)
	@DSK_TOP_NETLIST=$(CHECK_TOP_NETLIST) DSK_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	DSK_TOP_PARASITICS=$(CHECK_TOP_PARASITICS) DSK_LANE_PARASITICS=$(CHECK_LANE_PARASITICS) \
	    sta -exit -no_init scripts/check_flat_clocks.tcl > $(CHECKS_BUILD)/flat_clocks.log 2>&1; \
	    status=$$?; $(CHECK_QUIET) $(CHECKS_BUILD)/flat_clocks.log; exit $$status

# Hold-delay cells on the converter paths of both levels, the converter
# ports' slack and the lane clocks' arrivals at the capture registers.
# The bar is a tenth of release 1.0's 6,904 (run R9r and T8r, specification,
# section 3.1), counted as the check counts now: 60 of 1.0's top port
# buffers on these paths are HB3xp67 delay cells.
CONVERTER_MAX_HOLD_CELLS ?= 690

check-converter: $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	@mkdir -p $(CHECKS_BUILD)
	@DSK_TOP_NETLIST=$(CHECK_TOP_NETLIST) DSK_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	DSK_TOP_PARASITICS=$(CHECK_TOP_PARASITICS) DSK_LANE_PARASITICS=$(CHECK_LANE_PARASITICS) \
	DSK_MAX_HOLD_CELLS=$(CONVERTER_MAX_HOLD_CELLS) \
	    sta -exit -no_init scripts/check_converter.tcl > $(CHECKS_BUILD)/converter.log 2>&1; \
	    status=$$?; $(CHECK_QUIET) $(CHECKS_BUILD)/converter.log; exit $$status

$(CHECK_FLAT)/dsk_lane.v: $(CHECK_LANE_ODB)
	@mkdir -p $(CHECK_FLAT)
	DSK_ODB=$< DSK_OUT=$(CHECK_FLAT) \
	    openroad -exit -no_init scripts/check_flat_parasitics.tcl > $(CHECK_FLAT)/dsk_lane.log 2>&1

$(CHECK_FLAT)/dsk_top.v: $(CHECK_TOP_ODB)
	@mkdir -p $(CHECK_FLAT)
	DSK_ODB=$< DSK_OUT=$(CHECK_FLAT) \
	    openroad -exit -no_init scripts/check_flat_parasitics.tcl > $(CHECK_FLAT)/dsk_top.log 2>&1

# ==========================================================================
# Bad inputs
# ==========================================================================

# Each check must fail on its bad input, and on the limit that the input
# breaks: a check that cannot run does not count.
#   $(call expect_fail,NAME,PATTERN,COMMAND)
define expect_fail
	@mkdir -p $(CHECKS_BUILD)/cases
	@if $(3) > $(CHECKS_BUILD)/cases/$(1).log 2>&1; then \
	    echo "FAIL  $(1): passed its bad input"; exit 1; \
	fi; \
	if grep -q 'cannot run' $(CHECKS_BUILD)/cases/$(1).log || ! grep -q -E '$(2)' $(CHECKS_BUILD)/cases/$(1).log; then \
	    echo "FAIL  $(1): failed, but not on '$(2)', see $(CHECKS_BUILD)/cases/$(1).log"; exit 1; \
	fi; \
	echo "PASS  $(1): $$(grep -m 1 -E '$(2)' $(CHECKS_BUILD)/cases/$(1).log)"
endef

# A bad input written as a patch on the current RTL file, so that it
# follows the RTL; a patch that no longer applies stops the target.
#   $(call case_patch,FOLDER,RTL_FILE,PATCH)
define case_patch
	@rm -rf $(1) && mkdir -p $(1)
	patch -s --fuzz=0 --no-backup-if-mismatch -o $(1)/$(notdir $(2)) $(2) $(3)
endef

check-cases: $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
	$(call expect_fail,gray_bus,^FAIL  spread u_pointer/u_write_sync,\
	    DSK_CASE=tests/cases/check_gray_bus/far_register.tcl DSK_ODB=$(CHECK_LANE_ODB) \
	    openroad -exit -no_init scripts/check_gray_bus.tcl)
	$(call expect_fail,ram_enable,^FAIL  ram_enable edges: .*snapshot RAM enabled with no beat,\
	    DSK_WORK=$(CHECKS_BUILD)/ram_enable/case scripts/check_ram_enable.sh tests/cases/check_ram_enable)
	$(call case_patch,$(CHECKS_BUILD)/farrow_gate/case_rtl,rtl/dsk_lane.sv,tests/cases/check_farrow_gate/dsk_lane.patch)
	$(call expect_fail,farrow_gate,^FAIL  farrow_gate delays: .*Farrow clock gate enabled while the lane does not run,\
	    DSK_WORK=$(CHECKS_BUILD)/farrow_gate/case scripts/check_farrow_gate.sh $(CHECKS_BUILD)/farrow_gate/case_rtl)
	$(call case_patch,$(CHECKS_BUILD)/capture_gate/case_rtl,rtl/dsk_lane_write.sv,tests/cases/check_capture_gate/dsk_lane_write.patch)
	$(call expect_fail,capture_gate,^FAIL  capture_gate delays: .*capture clock gate not open in reset,\
	    DSK_WORK=$(CHECKS_BUILD)/capture_gate/case scripts/check_capture_gate.sh $(CHECKS_BUILD)/capture_gate/case_rtl)
	@grep -q 'capture clock gate open before the start' $(CHECKS_BUILD)/capture_gate/case/delays.log \
	    || { echo "FAIL  capture_gate: its bad input broke no rule before the start"; exit 1; }
	@echo "PASS  capture_gate: $$(grep -m 1 'capture clock gate open before the start' $(CHECKS_BUILD)/capture_gate/case/delays.log)"
	$(call expect_fail,settings_cdc,^FAIL  settings_cdc: .*the core took the settings during the AHB reset,\
	    DSK_WORK=$(CHECKS_BUILD)/settings_cdc/case scripts/check_settings_cdc.sh tests/cases/check_settings_cdc)
	$(call expect_fail,latency,^FAIL  latency XI,\
	    python3 scripts/check_latency.py --override tests/cases/check_latency --work $(CHECKS_BUILD)/latency/case)
	$(call expect_fail,top_ir,^FAIL  ir VDD,\
	    python3 scripts/check_top_ir.py --odb $(CHECK_TOP_ODB) --config tests/cases/check_top_ir/one_pad.toml \
	    --instances $(CHECK_TOP_SIGNOFF)/power/instances.tsv \
	    --lane-report $(CHECK_LANE_SIGNOFF)/report.json --out $(CHECKS_BUILD)/cases/top_ir)
	$(call expect_fail,slvt,^FAIL  SLVT share dsk_lane,\
	    python3 scripts/check_slvt.py --top tests/cases/check_slvt/dsk_top.v --lane tests/cases/check_slvt/dsk_lane.v)
	$(call expect_fail,channels_lane,^FAIL  utilization,\
	    DSK_LEVEL=dsk_lane DSK_DB=tests/cases/check_channels/dsk_lane.def \
	    DSK_LEFS="$(CHECK_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef" \
	    openroad -exit -no_init scripts/check_channels.tcl)
	$(call expect_fail,channels_top,^FAIL  channel u_lane_xq u_lane_yi,\
	    DSK_LEVEL=dsk_top DSK_DB=tests/cases/check_channels/dsk_top.def \
	    DSK_LEFS="$(CHECK_LEFS) tests/cases/check_channels/dsk_lane_outline.lef" \
	    openroad -exit -no_init scripts/check_channels.tcl)
	$(call expect_fail,reset_x,^FAIL  u_lane_xi.out_valid unknown,\
	    DSK_WORK=$(CHECKS_BUILD)/reset_x/case \
	    scripts/check_reset_x.sh tests/cases/check_reset_x/dsk_lane.sv tests/cases/check_reset_x/dsk_top.sv)
	$(call expect_fail,flat_timing,^FAIL  port to lane core_clk to core_clk .* u_lane_yq/,\
	    DSK_CASE=tests/cases/check_flat_timing/late_lane_clock.tcl DSK_MODE=func DSK_RAM_HOLD_MARGIN=$(RAM_HOLD_MARGIN) \
	    DSK_TOP_NETLIST=$(CHECK_TOP_NETLIST) DSK_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	    DSK_TOP_PARASITICS=$(CHECK_TOP_PARASITICS) DSK_LANE_PARASITICS=$(CHECK_LANE_PARASITICS) \
	    sta -exit -no_init scripts/check_flat_timing.tcl)
	$(call expect_fail,converter,^FAIL  converter hold at fast,\
	    DSK_CASE=tests/cases/check_converter/late_capture.tcl DSK_MAX_HOLD_CELLS=$(CONVERTER_MAX_HOLD_CELLS) \
	    DSK_TOP_NETLIST=$(CHECK_TOP_NETLIST) DSK_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	    DSK_TOP_PARASITICS=$(CHECK_TOP_PARASITICS) DSK_LANE_PARASITICS=$(CHECK_LANE_PARASITICS) \
	    sta -exit -no_init scripts/check_converter.tcl)
	$(call expect_fail,flat_clocks,^FAIL  skew core_clk .* to u_lane_yq/,\
	    DSK_CASE=tests/cases/check_flat_clocks/late_lane_core_clk.tcl \
	    DSK_TOP_NETLIST=$(CHECK_TOP_NETLIST) DSK_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	    DSK_TOP_PARASITICS=$(CHECK_TOP_PARASITICS) DSK_LANE_PARASITICS=$(CHECK_LANE_PARASITICS) \
	    sta -exit -no_init scripts/check_flat_clocks.tcl)
	$(call expect_fail,flat_clocks_inverted,^FAIL  skew lane_clk3 .* to u_lane_yq/u_ram_a/u_regfile/wclk,\
	    DSK_CASE=tests/cases/check_flat_clocks/late_regfile_wclk.tcl \
	    DSK_TOP_NETLIST=$(CHECK_TOP_NETLIST) DSK_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	    DSK_TOP_PARASITICS=$(CHECK_TOP_PARASITICS) DSK_LANE_PARASITICS=$(CHECK_LANE_PARASITICS) \
	    sta -exit -no_init scripts/check_flat_clocks.tcl)
	$(call expect_fail,flat_clocks_hclk,^FAIL  skew hclk ,\
	    DSK_CASE=tests/cases/check_flat_clocks/late_hclk.tcl \
	    DSK_TOP_NETLIST=$(CHECK_TOP_NETLIST) DSK_LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	    DSK_TOP_PARASITICS=$(CHECK_TOP_PARASITICS) DSK_LANE_PARASITICS=$(CHECK_LANE_PARASITICS) \
	    sta -exit -no_init scripts/check_flat_clocks.tcl)
