# ==========================================================================
# stamps.mk
# Content stamps of the flow targets
# ==========================================================================

# Included by the Makefile, whose paths and flow commands it uses.

# ADOPT_STAMPS=1 stamps results that were built before the stamps existed,
# without running the flow. It is only right when no input has changed
# since that run.
STAMP = python3 scripts/content_stamp.py --variable FLOW_THREADS=$(FLOW_THREADS) $(if $(ADOPT_STAMPS),--adopt)

LANE_STAMPS = $(BUILD)/dsk_lane/stamps
TOP_STAMPS  = $(BUILD)/dsk_top/stamps
STAMP_CASES = $(CHECKS_BUILD)/cases/stamp

# Sources as each level's config lists them
config_sources = $(shell $(MAKE) -s --no-print-directory -f $(1) --eval '.PHONY: stamp-sources' \
                   --eval 'stamp-sources: ; $$(info $$(VERILOG_FILES))' stamp-sources)

# Folders of one level's base variant, and its final results
flow_folders = $(foreach kind,results logs reports objects,$(BUILD)/$(1)/$(kind)/asap7/$(1)/base)
final_files  = $(addprefix $(1)/6_final.,odb spef v sdc gds)
eco_folders  = $(foreach kind,results logs reports objects,$(BUILD)/$(1)/$(kind)/asap7/$(1)/eco)
hold_folders = $(foreach kind,results logs reports objects,$(BUILD)/$(1)/$(kind)/asap7/$(1)/hold)

# ==========================================================================
# Inputs
# ==========================================================================

# The lane's hooks and what they source, so that a top script leaves the
# lane's stamp alone
LANE_FLOW_SCRIPTS = connect_supplies lane_cts lane_cts_repair lane_final_report lane_macros lane_write_region \
                    lane_outline lane_pdn lane_pins place_repair scan_stitch scan_swap synth \
                    lane_clock_report pins scan_out_buffers scan_restitch scan_order timing_classes
LANE_FLOW_INPUTS = $(call config_sources,flow/dsk_lane/config.mk) flow/dsk_lane/config.mk \
                   $(patsubst %,flow/scripts/%.tcl,$(LANE_FLOW_SCRIPTS)) 'constraints/dsk_lane_*.sdc'

# The hold round reads the routed lane; its final report and GDS take the
# lane's config and hooks
LANE_HOLD_INPUTS = $(LANE_FLOW_INPUTS) $(call final_files,$(LANE_RESULTS)) \
                   $(patsubst %,flow/scripts/%.tcl,lane_hold_eco lane_hold_list eco_route asap7_libs) flow/scripts/eco_round.sh

LANE_VIEW_INPUTS = $(LANE_VIEW_RESULTS)/6_final.odb $(LANE_VIEW_RESULTS)/6_final.spef \
                   flow/scripts/lane_views.tcl constraints/dsk_lane_func.sdc
LANE_VIEW_FILES  = $(LANE_VIEWS)/dsk_lane.lef \
                   $(foreach corner,slow typical fast,$(LANE_VIEWS)/dsk_lane_$(corner).lib \
                       $(LANE_VIEWS)/dsk_lane_$(corner)_clocks.tcl)

TOP_FLOW_SCRIPTS = top_outline top_pins top_macros top_pdn top_clock_tree top_clock_repair \
                   top_lane_feeds top_route_repair top_final_rc top_final_report top_clock_lib \
                   top_clock_report top_slack_report top_geometry pins scan_swap scan_stitch \
                   scan_order scan_out_buffers connect_supplies place_repair timing_classes \
                   hold_mend synth
TOP_FLOW_INPUTS  = $(call config_sources,flow/dsk_top/config.mk) flow/dsk_top/config.mk \
                   $(patsubst %,flow/scripts/%.tcl,$(TOP_FLOW_SCRIPTS)) 'constraints/dsk_top_*.sdc' \
                   $(LANE_VIEW_FILES) $(LANE_HOLD)/6_final.gds \
                   $(ECO_TOP_SOURCES) $(ECO_TOP_SDC)

# The repair round reads the routed top, the views and the SDC; the final
# report and GDS that follow it take the top's config and scripts
TOP_ECO_INPUTS   = $(TOP_FLOW_INPUTS) $(call final_files,$(TOP_RESULTS)) flow/scripts/top_eco.tcl \
                   flow/scripts/hold_window.tcl flow/scripts/eco_route.tcl flow/scripts/asap7_libs.tcl \
                   flow/scripts/eco_round.sh

# ==========================================================================
# Bad inputs
# ==========================================================================

.PHONY: stamp-case

# A missing input stops the step before its command runs. A failed command
# and a command that leaves an output unwritten must fail as well, and
# none of the three may leave a stamp.
stamp-case:
	@rm -rf $(STAMP_CASES)
	$(call expect_fail,stamp_missing_input,^content_stamp: missing input: rtl/dsk_lane_absent.sv,\
	    $(STAMP) --stamp $(STAMP_CASES)/missing_input.json \
	    --inputs $(LANE_FLOW_INPUTS) rtl/dsk_lane_absent.sv \
	    --outputs $(STAMP_CASES)/missing_input.txt -- touch $(STAMP_CASES)/missing_input.txt)
	$(call expect_fail,stamp_failed_command,^content_stamp: command failed with exit status 1,\
	    $(STAMP) --stamp $(STAMP_CASES)/failed_command.json --inputs flow/dsk_lane/config.mk \
	    --outputs $(STAMP_CASES)/failed_command.txt -- false)
	$(call expect_fail,stamp_missing_output,^content_stamp: command left no .*/missing_output.txt,\
	    $(STAMP) --stamp $(STAMP_CASES)/missing_output.json --inputs flow/dsk_lane/config.mk \
	    --outputs $(STAMP_CASES)/missing_output.txt -- true)
	@if ls $(STAMP_CASES)/*.json $(STAMP_CASES)/missing_input.txt 2> /dev/null; then \
	    echo "FAIL  stamp-case: a failed step left the files above"; exit 1; \
	fi
