# project checks on the current databases
# Each prints one verdict line and fails on its own. make checks runs them all, keeps each one's
# output in the work folder and fails when any of them does.
CHECK_PLACE ?= $(BUILD)/place.odb
CHECK_CTS ?= $(BUILD)/cts.odb
CHECK_SYNTH ?= $(BUILD)/synth/lze.v
CHECK_WORK ?= build/checks
SHIFT_POWER_DB ?= $(BUILD)/final/lze.odb
IR_LOAD_REPORT ?= build/signoff/lze/report.json
IR_LOAD_GRID ?= $(BUILD)/pdn.odb
SPARE_PLAN ?= $(BUILD)/spares.odb
SPARE_USED ?=
GDS_CHECKS ?=

.PHONY: checks slvt-share hold-buffers spare-cells scan-shift four-state bist-netlist bist-database ir-load shift-power
.PHONY: faults floorplan-faults netlist-faults ir-load-faults spare-faults

checks:
	@mkdir -p $(CHECK_WORK); status=0; \
	for check in slvt-share hold-buffers spare-cells scan-shift four-state bist-netlist bist-database ir-load $(GDS_CHECKS); do \
		$(MAKE) --no-print-directory $$check > $(CHECK_WORK)/$$check.log 2>&1 || status=1; \
		grep -E '^[a-z -]+: (PASS|FAIL)' $(CHECK_WORK)/$$check.log || { echo "$$check: FAIL, no verdict"; status=1; }; \
	done; \
	exit $$status

slvt-share:
	@scripts/checks/slvt_share $(CHECK_PLACE)

hold-buffers:
	@scripts/checks/hold_buffers $(CHECK_CTS)

# every planned spare cell where the spare stage put it and kept from repair, tied and unused
# unless the metal fix's edits name it
spare-cells:
	@scripts/checks/spare_cells $(CHECK_PLACE) $(SPARE_PLAN) $(SPARE_USED)

scan-shift:
	@tests/netlist/scan_shift.sh $(CHECK_PLACE) $(CHECK_WORK)/scan

four-state:
	@tests/netlist/reset_four_state.sh $(CHECK_WORK)/four_state

bist-netlist:
	@tests/netlist/bist_netlist.sh $(CHECK_SYNTH) $(CHECK_WORK)/bist

bist-database:
	@tests/netlist/bist_netlist.sh $(CHECK_PLACE) $(CHECK_WORK)/bist_database

# The IR load takes the workload's power from the sign-off report, which must come from a run on
# SHIFT_POWER_DB, so it is judged only after signoff has run on that database.
ir-load:
	@scripts/checks/ir_load $(IR_LOAD_REPORT) $(SHIFT_POWER_DB) $(IR_LOAD_GRID) $(CHECK_WORK)/ir_load

shift-power:
	@tests/netlist/shift_power.sh $(SHIFT_POWER_DB) $(CHECK_WORK)/shift_power

# the project's checks against bad inputs made from the same databases
faults: floorplan-faults netlist-faults ir-load-faults spare-faults

floorplan-faults:
	@scripts/checks/floorplan_faults $(CHECK_DB) $(CHECK_WORK)/floorplan_faults

netlist-faults:
	@tests/netlist/netlist_faults.sh $(CHECK_PLACE) $(CHECK_WORK)/netlist_faults

spare-faults:
	@scripts/checks/spare_faults $(CHECK_PLACE) $(SPARE_PLAN) $(CHECK_WORK)/spare_faults $(SPARE_USED)

ir-load-faults:
	@scripts/checks/ir_load_faults $(IR_LOAD_REPORT) $(SHIFT_POWER_DB) $(CHECK_WORK)/ir_load_faults
