BUILD ?= build/flow
export LZE_BUILD := $(BUILD)
ORFS_WORK := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/lze/base
THREADS ?= 8

include flow/dont_use.mk

RTL_FILES := $(shell python3 scripts/rtl_files.py . )
ifdef VERILOG_FILES
RTL_FILES := $(VERILOG_FILES)
endif

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	VERILOG_FILES="$(abspath $(RTL_FILES))"

OPENROAD := openroad -no_splash -no_init -threads $(THREADS) -exit

# inputs of each stage, by content
SYNTH_INPUTS := $(RTL_FILES) flow/config.mk flow/synth_canonicalize.tcl flow/dont_use.mk constraints/lze_flow.sdc
FLOORPLAN_INPUTS := flow/common.tcl flow/floorplan.tcl flow/floorplan_table.tcl
PDN_INPUTS := flow/common.tcl flow/pdn.tcl
SCAN_INPUTS := flow/common.tcl flow/clock_trace.tcl flow/scan.tcl
PLACE_GLOBAL_INPUTS := flow/common.tcl flow/place_global.tcl constraints/lze_flow.sdc
SPARES_INPUTS := flow/common.tcl flow/spares.tcl flow/spares_plan.tcl
PLACE_INPUTS := flow/common.tcl flow/place.tcl constraints/lze_flow.sdc

.PHONY: synth floorplan pdn scan place-global spares place ir check timing clean FORCE

synth: $(BUILD)/synth/lze.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place-global: $(BUILD)/place_global.odb
spares: $(BUILD)/spares.odb
place: $(BUILD)/place.odb

# a stamp whose time changes only when the hash of its inputs does
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(BUILD)
	@sha256sum $(INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_pdn = $(PDN_INPUTS)
INPUTS_scan = $(SCAN_INPUTS)
INPUTS_place_global = $(PLACE_GLOBAL_INPUTS)
INPUTS_spares = $(SPARES_INPUTS)
INPUTS_place = $(PLACE_INPUTS)

$(BUILD)/synth/lze.v: $(BUILD)/synth.inputs
	$(ORFS) clean_synth
	@# The platform flow makes 1_2_yosys.v and 1_2_yosys.sdc by one rule that is not grouped, so under
	@# make -j it can run synthesis twice at once into the same files: in run clean-8a the two runs'
	@# logs interleaved and mem_dump.py read a cut mem.json and stopped. Synthesis runs with -j1.
	$(ORFS) -j1 synth > $(BUILD)/synth.log 2>&1 || (tail -30 $(BUILD)/synth.log; false)
	mkdir -p $(BUILD)/synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs $(BUILD)/synth/lze.v
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; false)

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs $(BUILD)/floorplan.odb
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 || (tail -20 $(BUILD)/pdn.log; false)

$(BUILD)/scan.odb: $(BUILD)/scan.inputs $(BUILD)/pdn.odb
	$(OPENROAD) flow/scan.tcl > $(BUILD)/scan.log 2>&1 || (tail -20 $(BUILD)/scan.log; false)

$(BUILD)/place_global.odb: $(BUILD)/place_global.inputs $(BUILD)/scan.odb
	$(OPENROAD) flow/place_global.tcl > $(BUILD)/place_global.log 2>&1 || (tail -20 $(BUILD)/place_global.log; false)

$(BUILD)/spares.odb: $(BUILD)/spares.inputs $(BUILD)/place_global.odb
	$(OPENROAD) flow/spares.tcl > $(BUILD)/spares.log 2>&1 || (tail -20 $(BUILD)/spares.log; false)
	@grep -E '^spares:' $(BUILD)/spares.log

$(BUILD)/place.odb: $(BUILD)/place.inputs $(BUILD)/spares.odb
	$(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; false)

ir: $(BUILD)/pdn.odb
	$(OPENROAD) scripts/ir_estimate.tcl > $(BUILD)/ir.log 2>&1 || (tail -20 $(BUILD)/ir.log; false)
	@grep -E '^(IR load|rail)' $(BUILD)/ir.log

timing: $(BUILD)/place.odb
	$(OPENROAD) scripts/report_timing.tcl > $(BUILD)/timing.log 2>&1 || (tail -20 $(BUILD)/timing.log; false)

CHECK_DB ?= $(BUILD)/place.odb
check: $(CHECK_DB)
	@CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check.log 2>&1; status=$$?; \
	grep -E '^(FAIL|utilization|signal wire|scan flops|floorplan check)' $(BUILD)/check.log; exit $$status

clean:
	rm -rf $(BUILD)/*

# continuous integration
# The model test, the bench with its mutants and coverage on the RTL, the flow through placement, the floorplan
# and scan check and the spare cell check with their runs on bad copies of the placed database, and signoff's
# early run on it.
.PHONY: test model-test function early picture congestion

test: model-test function check floorplan-faults spare-cells spare-faults early

model-test:
	python3 -m pytest -q model

function:
	signoff run signoff/lze.toml --only lock,design,bench,mutants,coverage,faults -j 6 --out build/signoff/function

early: $(BUILD)/place.odb
	signoff run signoff/lze.toml --early $(BUILD)/place.odb

congestion: $(BUILD)/global_route.odb
	python3 scripts/congestion_map.py $(BUILD)/global_route.odb runs/congestion.png 900

picture: $(BUILD)/place.odb
	$(OPENROAD) scripts/write_def.tcl > $(BUILD)/def.log 2>&1 || (tail -5 $(BUILD)/def.log; false)
	python3 scripts/layout_picture.py $(BUILD)/place.def runs/place.png 900
include flow/backend.mk
include flow/post_route.mk
include flow/views.mk
include flow/picture.mk

# sign-off feed points, regenerated from the grid
power-sources: $(BUILD)/pdn.odb
	$(OPENROAD) scripts/power_sources.tcl > $(BUILD)/power_sources.log 2>&1 || (tail -5 $(BUILD)/power_sources.log; false)
include flow/checks.mk

# sign-off
# From a clean checkout: the RTL through every stage to the ECO, the post-route repair and the hand-off views, the
# view checks, the views written a second time and compared with the first, the floorplan check, the signoff
# command's whole run, and then the project's checks on the final database, since the IR load takes the
# workload's power from that run. Each goes ahead when an
# earlier one fails, and the target fails at the end if any did. Detailed
# routing starts whatever the setup slack at global route, so that every miss reaches the reports.
.PHONY: signoff
signoff: ROUTE_SETUP_LIMIT = none
signoff: $(BUILD)/post_route.odb
	$(MAKE) --no-print-directory views
	@status=0; \
	$(MAKE) --no-print-directory view-checks || status=1; \
	$(MAKE) --no-print-directory view-repeat || status=1; \
	$(MAKE) --no-print-directory check CHECK_DB=$(BUILD)/final/lze.odb || status=1; \
	signoff run signoff/lze.toml -D build=$(BUILD) --out build/signoff/lze || status=1; \
	$(MAKE) --no-print-directory checks CHECK_PLACE=$(BUILD)/final/lze.odb CHECK_CTS=$(BUILD)/final/lze.odb \
		SHIFT_POWER_DB=$(BUILD)/final/lze.odb IR_LOAD_REPORT=build/signoff/lze/report.json \
		CHECK_WORK=build/checks/final || status=1; \
	exit $$status
