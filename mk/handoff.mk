# ==========================================================================
# handoff.mk
# Views of both levels for chip integration
# ==========================================================================

# Included by the Makefile, after make signoff. Every input can be given on
# the command line, for example HANDOFF_LANE_RESULTS=.../base_r3.

# The lane from the shared RTL (variant hold, after its hold round), the top
# from the patched copy with the slip interrupt (variant eco, after its
# repair round), and the constraints of that copy. Views of release 1.2,
# laid out by an ECO, come from commit 46963ee.
HANDOFF_DIR          ?= $(CURDIR)/build/handoff
HANDOFF_LANE_RESULTS ?= $(CURDIR)/build/dsk_lane/results/asap7/dsk_lane/hold
HANDOFF_LANE_VIEWS   ?= $(CURDIR)/build/dsk_lane/views
HANDOFF_LANE_SIGNOFF ?= $(CURDIR)/build/signoff/dsk_lane
HANDOFF_TOP_RESULTS  ?= $(CURDIR)/build/dsk_top/results/asap7/dsk_top/eco
HANDOFF_TOP_SIGNOFF  ?= $(CURDIR)/build/signoff/dsk_top_irq
HANDOFF_CONSTRAINTS  ?= $(CURDIR)/build/eco/src/constraints
HANDOFF_CASES        ?= $(CURDIR)/build/checks/cases/handoff

# Run names as in runs/runs.rst. Left empty, each level takes its last
# sign-off run there.
HANDOFF_LANE_RUN ?=
HANDOFF_TOP_RUN  ?=

HANDOFF = python3 scripts/handoff_collect.py \
          --lane-results $(HANDOFF_LANE_RESULTS) --lane-views $(HANDOFF_LANE_VIEWS) \
          --lane-signoff $(HANDOFF_LANE_SIGNOFF) --top-results $(HANDOFF_TOP_RESULTS) \
          --top-signoff $(HANDOFF_TOP_SIGNOFF) --constraints $(HANDOFF_CONSTRAINTS) \
          $(if $(HANDOFF_LANE_RUN),--lane-run $(HANDOFF_LANE_RUN)) \
          $(if $(HANDOFF_TOP_RUN),--top-run $(HANDOFF_TOP_RUN))

.PHONY: handoff handoff-case

handoff:
	$(HANDOFF) --out $(HANDOFF_DIR)

# ==========================================================================
# Bad inputs
# ==========================================================================

# Each bad input must fail on its own message and leave no folder: lane
# views from an empty folder, and a top SDC edited after sign-off.
#   $(call handoff_expect_fail,NAME,PATTERN,ARGUMENTS)
define handoff_expect_fail
	@if $(HANDOFF) --out $(HANDOFF_CASES)/$(1) $(3) > $(HANDOFF_CASES)/$(1).log 2>&1; then \
	    echo "FAIL  $(1): passed its bad input"; exit 1; \
	fi; \
	if ! grep -q -E '$(2)' $(HANDOFF_CASES)/$(1).log || [ -e $(HANDOFF_CASES)/$(1) ]; then \
	    echo "FAIL  $(1): not failed on '$(2)' alone, see $(HANDOFF_CASES)/$(1).log"; exit 1; \
	fi; \
	echo "PASS  $(1): $$(grep -m 1 -E '$(2)' $(HANDOFF_CASES)/$(1).log)"
endef

handoff-case:
	@rm -rf $(HANDOFF_CASES)
	@mkdir -p $(HANDOFF_CASES)/input/views $(HANDOFF_CASES)/input/constraints
	@cp $(HANDOFF_CONSTRAINTS)/*.sdc $(HANDOFF_CASES)/input/constraints/
	@echo "set_load 8 [all_outputs]" >> $(HANDOFF_CASES)/input/constraints/dsk_top_func.sdc
	$(call handoff_expect_fail,empty_views,^handoff: missing .*/input/views/dsk_lane.lef,\
	    --lane-views $(HANDOFF_CASES)/input/views)
	$(call handoff_expect_fail,edited_sdc,^handoff: .*/dsk_top_func.sdc is not the file that the sign-off run,\
	    --constraints $(HANDOFF_CASES)/input/constraints)
