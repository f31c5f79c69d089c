# ==========================================================================
# eco.mk
# Patched sources and synthesis of the top's ECO
# ==========================================================================

# Included by the Makefile, whose paths, flow commands and stamps it uses.

ECO_SOURCE  = $(BUILD)/eco/src
ECO_STAMPS  = $(BUILD)/eco/stamps
ECO_RESULTS = $(BUILD)/dsk_top/results/asap7/dsk_top/irq

.PHONY: eco-source eco-source-copy eco-synth

# ==========================================================================
# Patched copy
# ==========================================================================

# Applied in this order. ECO_PARTIAL=1 skips those not written yet.
ECO_PATCHES = eco/rtl.patch eco/constraints.patch eco/bench.patch
ECO_APPLIED = $(if $(filter 1,$(ECO_PARTIAL)),$(wildcard $(ECO_PATCHES)),$(ECO_PATCHES))

# Besides the sources, the copy takes what the design JSONs name (the
# specification, the model, the flow configs) and what the project's
# checks read when they are run inside it
ECO_FOLDERS = rtl tb constraints designs doc model flow Makefile mk scripts tests signoff
ECO_FILES   = $(shell find $(ECO_FOLDERS) -type f ! -path '*/__pycache__/*' | sort)
ECO_DESIGNS = $(BUILD)/eco/designs
ECO_JSONS   = $(ECO_DESIGNS)/dsk_top.json $(ECO_DESIGNS)/dsk_lane.json

eco-source:
	@$(STAMP) --stamp $(ECO_STAMPS)/source.json --inputs $(ECO_FILES) $(ECO_APPLIED) mk/eco.mk \
	    --variable ECO_PARTIAL=$(ECO_PARTIAL) \
	    --outputs $(ECO_JSONS) --clean $(ECO_SOURCE) $(ECO_DESIGNS) \
	    -- $(MAKE) --no-print-directory eco-source-copy

# Hunks must match their context exactly and patch asks nothing, so that a
# patch gone stale fails here instead of landing by fuzz. A failed copy
# keeps its rejects but loses its design JSONs, whose paths would still
# lead to the unpatched sources of the tree.
eco-source-copy:
	mkdir -p $(ECO_SOURCE)
	@echo "eco-source: copying $(words $(ECO_FILES)) files of $(ECO_FOLDERS)"
	@cp --parents $(ECO_FILES) $(ECO_SOURCE)/
	@for file in $(filter-out $(ECO_APPLIED),$(ECO_PATCHES)); do \
	    echo "eco-source: $$file skipped, not written yet (ECO_PARTIAL=1)"; \
	done
	@for file in $(ECO_APPLIED); do \
	    echo "eco-source: applying $$file"; \
	    patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --force --fuzz=0 -i $(CURDIR)/$$file \
	        < /dev/null || { rm -f $(ECO_JSONS); exit 1; }; \
	done
	mkdir -p $(ECO_DESIGNS)
	python3 -c "$$ECO_JSON_PATHS" $(ECO_SOURCE) $(ECO_DESIGNS) $(notdir $(ECO_JSONS)) || { rm -f $(ECO_JSONS); exit 1; }

# Sign-off reads the paths of a design JSON from the project's root, not
# from the JSON's folder, so the sign-off JSONs in build/eco/designs name
# the copy's files by their path from the root. The copy's own JSONs keep
# their paths, for the checks that run inside the copy. A named file that
# the copy lacks fails.
define ECO_JSON_PATHS
import json, os, sys
root = os.path.relpath(sys.argv[1])
keys = [("files",), ("inc",), ("verilog",), ("spec",), ("model",), ("bench", "files"),
        ("bench", "inc"), ("bench", "data"), ("flow", "config"), ("flow", "sdc")]

def moved(name, path):
    if not os.path.exists(os.path.join(root, path)):
        sys.exit(f"eco-source: {name} names {path}, which the copy lacks")
    return os.path.join(root, path)

designs = {}
for name in sys.argv[3:]:
    with open(os.path.join(root, "designs", name)) as handle:
        design = json.load(handle)
    for key in keys:
        table = design
        for part in key[:-1]:
            table = table.get(part) or {}
        value = table.get(key[-1])
        if isinstance(value, list):
            table[key[-1]] = [moved(name, path) for path in value]
        elif isinstance(value, str):
            table[key[-1]] = moved(name, value)
    designs[name] = design

for name, design in designs.items():
    with open(os.path.join(sys.argv[2], name), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
endef
export ECO_JSON_PATHS

# ==========================================================================
# Synthesis
# ==========================================================================

# The top's own synthesis on the patched copies of its default sources, as
# the variant irq
ECO_TOP_SOURCES = $(filter-out $(ECO_SOURCE)/rtl/dsk_lane% $(ECO_SOURCE)/rtl/dsk_eb_ram.sv, \
                    $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))
ECO_TOP_SDC     = $(ECO_SOURCE)/constraints/dsk_top_func.sdc

# Only the synthesis results are removed before a rebuild, because the
# layout ECO writes its database into the same variant folder.
eco-synth: eco-source
	$(STAMP) --stamp $(TOP_STAMPS)/irq_synth.json \
	    --inputs $(ECO_TOP_SOURCES) $(ECO_TOP_SDC) flow/dsk_top/config.mk flow/scripts/synth.tcl \
	        $(LANE_VIEW_FILES) \
	    --outputs $(ECO_RESULTS)/1_2_yosys.v \
	    --clean $(addprefix $(ECO_RESULTS)/,1_1_yosys_canonicalize.rtlil 1_2_yosys.sdc 1_synth.odb 1_synth.sdc) \
	    -- $(TOP) FLOW_VARIANT=irq DSK_SOURCES='$(ECO_TOP_SOURCES)' SDC_FILE=$(ECO_TOP_SDC) synth
