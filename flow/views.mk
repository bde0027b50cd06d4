# hand-off views
# Each corner's SPEF and Liberty model come from a session with that corner alone, since with
# several corners loaded the fast model took the slow clock to output. The mode SDCs are written
# at SS once the slow SPEF exists, so that their port budgets name the registers nearest each
# clock's mean arrival there. The abstract, netlist and pin order come last, and the LEF stands
# for the whole set.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift capture
VIEW_THREADS ?= 4
VIEW_OPENROAD := openroad -no_splash -no_init -threads $(VIEW_THREADS) -exit
VIEWS_INPUTS := flow/common.tcl flow/views.tcl flow/views.mk scripts/views/libraries.tcl scripts/views/abstract.tcl \
	scripts/views/pin_order.tcl scripts/views/spare_list.tcl scripts/views/mode_sdc.tcl scripts/views/sort_liberty.py \
	constraints/lze_flow.sdc \
	$(VIEW_MODES:%=constraints/lze_%.sdc)
INPUTS_views = $(VIEWS_INPUTS)

.PHONY: views view-checks clock-report risk-report

views: $(VIEWS)/lze.lef

# the final database of the flow
VIEW_SOURCE ?= $(BUILD)/post_route.odb

$(VIEW_CORNERS:%=$(VIEWS)/lze_%.lib): $(VIEWS)/lze_%.lib: $(BUILD)/views.inputs $(VIEW_SOURCE)
	@mkdir -p $(VIEWS)
	VIEW_CORNER=$* $(VIEW_OPENROAD) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || (tail -20 $(BUILD)/views_$*.log; false)

$(VIEW_MODES:%=$(VIEWS)/lze_%.sdc): $(VIEWS)/lze_%.sdc: $(BUILD)/views.inputs $(VIEWS)/lze_slow.lib
	VIEW_MODE=$* $(VIEW_OPENROAD) scripts/views/mode_sdc.tcl > $(BUILD)/views_$*.log 2>&1 || (tail -20 $(BUILD)/views_$*.log; false)

$(VIEWS)/lze.lef: $(BUILD)/views.inputs $(VIEW_SOURCE) $(VIEW_CORNERS:%=$(VIEWS)/lze_%.lib) $(VIEW_MODES:%=$(VIEWS)/lze_%.sdc)
	cp $(BUILD)/final/lze.gds $(VIEWS)/lze.gds
	$(VIEW_OPENROAD) scripts/views/abstract.tcl > $(BUILD)/views_abstract.log 2>&1 || (tail -20 $(BUILD)/views_abstract.log; false)
	@grep -E '^(pin order|spare list)' $(BUILD)/views_abstract.log

# checks of the views
# Each prints one verdict line and fails on its own, and the target fails when any of them does.
# The Liberty models are judged at the sign-off corners, SS and FF.
view-checks: $(VIEWS)/lze.lef
	@status=0; \
	scripts/views/check_lef $(BUILD) || status=1; \
	for corner in slow fast; do scripts/views/check_liberty $(BUILD) $$corner || status=1; done; \
	exit $$status

# the views written a second time from the same final database, each corner and the abstract in
# a session of its own, must equal the first write byte for byte: every file that sign-off's
# rebuilt check holds to views/ has to come out the same from every build
VIEW_REPEAT := $(BUILD)/views_repeat
.PHONY: view-repeat view-repeat-faults
view-repeat: $(VIEWS)/lze.lef
	@rm -rf $(VIEW_REPEAT); mkdir -p $(VIEW_REPEAT); status=0; pids=""; \
	for corner in $(VIEW_CORNERS); do \
		LZE_VIEWS=$(VIEW_REPEAT) VIEW_CORNER=$$corner $(VIEW_OPENROAD) flow/views.tcl > $(VIEW_REPEAT)/views_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	LZE_VIEWS=$(VIEW_REPEAT) $(VIEW_OPENROAD) scripts/views/abstract.tcl > $(VIEW_REPEAT)/views_abstract.log 2>&1 || status=1; \
	if [ $$status -ne 0 ]; then tail -5 $(VIEW_REPEAT)/views_*.log; echo "view repeat: FAIL, a second write stopped"; exit 1; fi; \
	python3 scripts/views/compare_views.py $(VIEWS) $(VIEW_REPEAT) $(KEPT_VIEWS)

# the comparison of view-repeat against altered copies of the first write: two timing groups of
# a pin swapped in the slow model, one line of the LEF changed, the pin order missing; each must fail
view-repeat-faults: $(VIEWS)/lze.lef
	@scripts/views/view_repeat_faults $(VIEWS) $(BUILD)/views_repeat_faults $(KEPT_VIEWS)

# clock insertion delay and skew at SS and FF for the integration notes
clock-report: $(VIEWS)/lze.lef
	@for corner in slow fast; do for mode in $(VIEW_MODES); do \
		VIEW_CORNER=$$corner VIEW_MODE=$$mode $(VIEW_OPENROAD) scripts/views/clock_report.tcl \
			> $(VIEWS)/clock_report_$${mode}_$$corner.log 2>&1 || { tail -20 $(VIEWS)/clock_report_$${mode}_$$corner.log; exit 1; }; \
		grep -E '^(clock|forwarded)' $(VIEWS)/clock_report_$${mode}_$$corner.log; \
	done; done

# the known risks of the specification on the final database at SS
risk-report: $(VIEWS)/lze.lef
	@$(VIEW_OPENROAD) scripts/views/risk_report.tcl > $(VIEWS)/risk_report.log 2>&1 || \
		{ tail -20 $(VIEWS)/risk_report.log; exit 1; }; \
	grep -E '^(loop|scan delay|slvt|risk)' $(VIEWS)/risk_report.log

# views kept with the release
# The LEF, the Liberty models and the pin order of the final database are committed in views/,
# and sign-off's rebuilt check holds every later build to them.
KEPT_VIEWS := lze.lef lze_slow.lib lze_typical.lib lze_fast.lib lze_pins.csv lze_spares.csv

.PHONY: keep-views
keep-views: $(VIEWS)/lze.lef
	cp $(KEPT_VIEWS:%=$(VIEWS)/%) views/
