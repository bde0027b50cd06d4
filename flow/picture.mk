# layout picture of the final database
# The DEF is a prerequisite without a rule, so a missing one stops make instead of starting the flow.
LAYOUT_DEF ?= $(BUILD)/final/lze.def
LAYOUT_LABEL ?= run $(LAYOUT_RUN), final DEF

.PHONY: layout-picture

layout-picture: $(LAYOUT_DEF)
	@test -n "$(LAYOUT_RUN)" || { echo "layout-picture: name the run that made the DEF, as in LAYOUT_RUN=clean-3"; exit 1; }
	python3 scripts/layout_picture.py $(LAYOUT_DEF) runs/layout.png 900 "$(LAYOUT_LABEL)"
