# Host failover unit

SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8
SIGNOFF_JOBS ?= 4
SIGNOFF_CONFIG := signoff/hfu.toml
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MACRO_MODELS := model/fakeram7_64x256.sv model/fakeregfile_64x64.sv model/fakeregfile_128x64.sv

# Tool invocations and the layout stages
-include tools/synth.mk
-include tools/equiv.mk
-include tools/pnr.mk
-include flow/flow.mk
-include model/model.mk

.PHONY: help lint function early ci signoff

help:
	@echo "make lint        lint the RTL"
	@echo "make function    sign-off checks on the RTL: lock, design, bench and mutants"
	@echo "make synth       synthesize the block"
	@echo "make place       floorplan and place it"
	@echo "make early       early sign-off of the constraints on the placed design"
	@echo "make equiv       prove the last netlist equal to the RTL"
	@echo "make model       run the protocol models"
	@echo "make ci          what CI runs"
	@echo "make signoff     rebuild to GDS and run the whole sign-off"

# Kit cell models for simulation, renamed from the kit's RVT file to the LVT cells that synthesis maps to
KIT_CELL_MODELS := build/kit/asap7_seq_lvt.v
$(KIT_CELL_MODELS): $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# Lint the RTL with the macro and cell models
lint: $(KIT_CELL_MODELS)
	verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN --top-module hfu $(KIT_CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES)

# Run the RTL checks of the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# Judge constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD_DIR)/place/hfu.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# Prove the placed netlist, the last netlist of the flow, equal to the RTL
.PHONY: equiv-place
equiv-place: place
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_BUILD_DIR)/place/hfu.v EQUIV_DIR=build/equiv_place

ci: function synth place check-floorplan check-floorplan-bad early equiv-place
