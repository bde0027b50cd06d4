# GDS layers changed by a metal fix
# GDS_LAYERS names the ASAP7 layers that the fix may change (M1,V1,M2), each with every datatype.
# GDS_BEFORE is the GDS of the release that the fix starts from, and has no default.
GDS_BEFORE ?=
GDS_AFTER ?= $(BUILD)/final/lze.gds
GDS_LAYERS ?=
CHECK_WORK ?= build/checks

.PHONY: gds-layers gds-layers-faults

gds-layers:
	@scripts/checks/gds_layers "$(GDS_BEFORE)" "$(GDS_AFTER)" "$(GDS_LAYERS)" $(CHECK_WORK)/gds_layers

gds-layers-faults:
	@scripts/checks/gds_layers_faults "$(GDS_BEFORE)" "$(GDS_AFTER)" "$(GDS_LAYERS)" $(CHECK_WORK)/gds_layers_faults
