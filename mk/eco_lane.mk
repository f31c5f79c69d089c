# ==========================================================================
# eco_lane.mk
# Lane sign-off and flat timing under the ECO's constraints
# ==========================================================================

# Included by the Makefile after mk/eco.mk, whose patched copy both targets
# read. Neither rebuilds a database: the lane is release 1.1's routed lane,
# and flat timing takes the top that CHECK_TOP_RESULTS names, release 1.1's
# repaired top unless given.

ECO_LANE_SIGNOFF_JOBS ?= 4
ECO_CHECKS            := $(BUILD)/eco/checks

.PHONY: eco-lane-signoff eco-flat-timing

eco-lane-signoff: eco-source
	signoff run signoff/dsk_lane_eco.toml -j $(ECO_LANE_SIGNOFF_JOBS)

# The logs go to build/eco/checks, so that those of release 1.1's
# constraints in build/checks stay as they are
eco-flat-timing: eco-source
	@mkdir -p $(ECO_CHECKS)
	@$(MAKE) --no-print-directory check-flat-timing CHECK_SDC_DIR=$(ECO_SOURCE)/constraints \
	    CHECKS_BUILD=$(ECO_CHECKS)
