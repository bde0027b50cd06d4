export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = lze
export DESIGN_NICKNAME = lze

# sources
export VERILOG_FILES ?= $(shell python3 $(PROJECT_ROOT)/scripts/rtl_files.py $(PROJECT_ROOT))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/lze_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# libraries
# RVT comes first, so the flops, ties and clock buffers are RVT. Placed timing with LVT first was no
# better (run place-rvt-first).
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# memories, referenced in the kit
export SRAM_MACROS = fakeram_256x64 fakeram7_2048x39 fakeram7_256x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# mapping
# The stock adder map and the generic abc pass gave slow carry chains at this clock, so
# adders are left to the timing-driven abc run.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = .
