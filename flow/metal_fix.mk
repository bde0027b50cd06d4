# metal fix of release 1.2
# The final database of release 1.1, rebuilt from that release's commit, takes the change of
# interface revision 1.2 in metal and vias alone (eco/metal_fix.edits), with every cell, place and
# fill kept. Only the nets that the edits touch get new wires, on the declared layers.
BASE := build/base
BASE_DIGEST := flow/base_1_1.digest
METAL_FIX_EDITS := eco/metal_fix.edits
METAL_FIX_LAYERS := M2 M3
METAL_FIX_MASKS := M1,V1,M2,V2,M3
# The router's result follows its thread count, so the count is pinned.
METAL_FIX_THREADS := 8
METAL_FIX_INPUTS := flow/common.tcl flow/metal_fix.py flow/metal_fix.mk $(METAL_FIX_EDITS)
INPUTS_metal_fix = $(METAL_FIX_INPUTS)
METAL_FIX_TIMING_INPUTS := flow/common.tcl flow/extract.tcl flow/metal_fix_timing.tcl flow/backend_reports.tcl \
	$(VIEW_MODES:%=constraints/lze_%.sdc)
INPUTS_metal_fix_timing = $(METAL_FIX_TIMING_INPUTS)

.PHONY: base metal-fix metal-fix-timing

base: $(BASE)/final/lze.odb
metal-fix: $(BUILD)/metal_fix.odb
metal-fix-timing: $(BUILD)/metal_fix_timing.log

$(BASE)/final/lze.odb: scripts/base/rebuild scripts/base/def_digest.py $(BASE_DIGEST)
	scripts/base/rebuild $(BASE) $(BASE_DIGEST)

$(BUILD)/metal_fix.odb: $(BUILD)/metal_fix.inputs $(BASE)/final/lze.odb
	METAL_FIX_BASE=$(BASE)/final/lze.odb METAL_FIX_EDITS=$(METAL_FIX_EDITS) METAL_FIX_OUT=$(BUILD) \
		METAL_FIX_LAYERS="$(METAL_FIX_LAYERS)" METAL_FIX_THREADS=$(METAL_FIX_THREADS) \
		openroad -python -no_splash -exit flow/metal_fix.py > $(BUILD)/metal_fix.log 2>&1 || (tail -20 $(BUILD)/metal_fix.log; false)
	@grep -E '^(edits|held nets|branch of|branches that|router violations|nets with new wires|layers of the new wires|dont_touch|metal fix)' $(BUILD)/metal_fix.log
	$(call stream,$(BUILD)/final/lze.def,$(BUILD)/final/lze.gds,$(BUILD)/metal_fix_stream.log)
	cp $(BUILD)/final/lze.odb $@

# timing of the changed paths
# Each mode and corner in a session of its own, on the fix's extracted wires.
METAL_FIX_CORNERS := slow typical fast
METAL_FIX_REPORTS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(METAL_FIX_CORNERS),$(BUILD)/metal_fix_timing/$(mode)_$(corner).log))

$(BUILD)/metal_fix.spef: $(BUILD)/metal_fix_timing.inputs $(BUILD)/metal_fix.odb
	LZE_EXTRACT_DB=$(BUILD)/final/lze.odb LZE_EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl > $(BUILD)/metal_fix_extract.log 2>&1 || \
		(tail -20 $(BUILD)/metal_fix_extract.log; false)

$(METAL_FIX_REPORTS): $(BUILD)/metal_fix.spef
	@mkdir -p $(dir $@)
	LZE_FIX_MODE=$(word 1,$(subst _, ,$(notdir $(basename $@)))) LZE_FIX_CORNER=$(word 2,$(subst _, ,$(notdir $(basename $@)))) \
		LZE_FIX_SPEF=$< LZE_FIX_CHANGED=$(BUILD)/metal_fix/changed_nets.txt \
		openroad -no_splash -no_init -threads 2 -exit flow/metal_fix_timing.tcl > $@ 2>&1 || (tail -20 $@; false)

$(BUILD)/metal_fix_timing.log: $(METAL_FIX_REPORTS)
	@grep -h '^fix timing' $^ | sort > $@; cat $@
	@test $$(wc -l < $@) -eq $(words $^) || { echo "metal fix timing: FAIL, a session gave no result"; exit 1; }
	@! grep -q 'FAIL' $@ || { echo "metal fix timing: FAIL"; exit 1; }
	@echo "metal fix timing: PASS, setup, hold, slew and capacitance of the changed paths met in $(words $^) sessions"

# the GDS against release 1.1's, layer by layer
GDS_BEFORE ?= $(BASE)/final/lze.gds
GDS_AFTER ?= $(BUILD)/final/lze.gds
GDS_LAYERS ?= $(METAL_FIX_MASKS)
