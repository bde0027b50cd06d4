# project checks on the current databases
# Each prints one verdict line and fails on its own. make checks runs them all, keeps each one's
# output in the work folder and fails when any of them does.
CHECK_PLACE ?= $(BUILD)/place.odb
CHECK_CTS ?= $(BUILD)/cts.odb
CHECK_SYNTH ?= $(BUILD)/synth/lze.v
CHECK_WORK ?= build/checks
SHIFT_POWER_DB ?= $(BUILD)/final/lze.odb

.PHONY: checks slvt-share hold-buffers scan-shift four-state bist-netlist shift-power floorplan-faults

checks:
	@mkdir -p $(CHECK_WORK); status=0; \
	for check in slvt-share hold-buffers scan-shift four-state bist-netlist; do \
		$(MAKE) --no-print-directory $$check > $(CHECK_WORK)/$$check.log 2>&1 || status=1; \
		grep -E '^[a-z -]+: (PASS|FAIL)' $(CHECK_WORK)/$$check.log || { echo "$$check: FAIL, no verdict"; status=1; }; \
	done; \
	exit $$status

slvt-share:
	@scripts/checks/slvt_share $(CHECK_PLACE)

hold-buffers:
	@scripts/checks/hold_buffers $(CHECK_CTS)

scan-shift:
	@tests/netlist/scan_shift.sh $(CHECK_PLACE) $(CHECK_WORK)/scan

four-state:
	@tests/netlist/reset_four_state.sh $(CHECK_WORK)/four_state

bist-netlist:
	@tests/netlist/bist_netlist.sh $(CHECK_SYNTH) $(CHECK_WORK)/bist

shift-power:
	@tests/netlist/shift_power.sh $(SHIFT_POWER_DB) $(CHECK_WORK)/shift_power

# the floorplan check against copies of CHECK_DB with one bad signal wire each
floorplan-faults:
	@scripts/checks/floorplan_faults $(CHECK_DB) $(CHECK_WORK)/floorplan_faults
