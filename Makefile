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
-include tools/sim.mk
-include tools/views.mk
-include scripts/targets.mk

.PHONY: help lint function early ci signoff

help:
	@echo "make lint        lint the RTL"
	@echo "make function    sign-off checks on the RTL: lock, design, bench, coverage and mutants"
	@echo "make synth       synthesize the block"
	@echo "make place       floorplan and place it"
	@echo "make cts         build the clock trees and repair setup and hold"
	@echo "make route       route globally and in detail, and repair on extracted wires"
	@echo "make eco         free the supply via stacks beside the last router markers and mend them"
	@echo "make finish      fill, check the wiring and write the final database"
	@echo "make gds         merge the layout with the cells' layouts"
	@echo "make views       write the hand-off views"
	@echo "make views-check read every view back and compare the models with the block"
	@echo "make early       early sign-off of the constraints on the placed design"
	@echo "make routed-checks  the sign-off checks that CI runs on the routed block"
	@echo "make scan-shift  shift through every scan chain of the final netlist"
	@echo "make reset-xcheck  check the control outputs for unknowns after reset"
	@echo "make fifo-reset  one-sided FIFO resets with synchronizers of random latency"
	@echo "make clock-report  measure the clock trees at every corner"
	@echo "make targets     judge the targets that the sign-off command does not measure"
	@echo "make bumps       regenerate the power sources from the bump sites"
	@echo "make equiv       prove the last netlist equal to the RTL"
	@echo "make equiv-final prove the final netlist equal to the RTL, clock gate copies merged"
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

# Run the RTL checks of the sign-off command, with coverage from RTL freeze on
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# Judge constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD_DIR)/place/hfu.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# Prove the placed netlist equal to the RTL
.PHONY: equiv-place equiv-final
equiv-place: place
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_BUILD_DIR)/place/hfu.v EQUIV_DIR=build/equiv_place

# Prove the final netlist, the last netlist of the flow, equal to the RTL
# The equivalence proof pairs no copy of a clock gate, so each copy is first checked to take
# the same clock, enable and test enable as its original and merged back into it.
.PHONY: equiv-final-bad
equiv-final: finish
	@mkdir -p build/equiv_final_netlist
	python3 scripts/merge_gate_copies.py --netlist $(FLOW_BUILD_DIR)/final/hfu.v --output build/equiv_final_netlist/hfu.v
	$(MAKE) equiv EQUIV_NETLIST=build/equiv_final_netlist/hfu.v EQUIV_DIR=build/equiv_final

# Show that the merge of the copies refuses a copy that differs from its original
equiv-final-bad: finish
	python3 tests/cases/gate_copies_cases.py --netlist $(FLOW_BUILD_DIR)/final/hfu.v --work build/gate_copies_cases

# Power sources at the bump sites of the supply mesh
BUMP_FILE := signoff/hfu_bumps.toml
.PHONY: bumps check-bumps
bumps: floorplan
	python3 scripts/bump_sites.py --def $(FLOW_BUILD_DIR)/floorplan/hfu.def --output $(BUMP_FILE)

check-bumps: floorplan
	python3 scripts/bump_sites.py --def $(FLOW_BUILD_DIR)/floorplan/hfu.def --output $(BUMP_FILE) --check
	python3 tests/cases/bumps_cases.py --def $(FLOW_BUILD_DIR)/floorplan/hfu.def --work build/bumps_cases

# Sign-off checks that CI runs on the routed block
# Illegal macros, unconnected supplies, unrouted nets, router rule violations and negative slack
# fail here unless signoff/pending lists them. Each job loads the whole routed block, so these run
# fewer at a time than the RTL checks. Unconstrained endpoints and constraints that match nothing
# are judged by the early run on the placed block, with the same constraints: on the routed block,
# with the router's shorts, the audit of the constraints did not end within its 60-minute time-out.
ROUTED_CHECKS := structure,macros,grid,placement,routing,slack
ROUTED_JOBS ?= 4
.PHONY: routed-checks
routed-checks: finish gds
	signoff run $(SIGNOFF_CONFIG) --only $(ROUTED_CHECKS) -j $(ROUTED_JOBS) --out build/signoff/routed

ci: function fifo-reset synth place check-floorplan check-floorplan-bad check-bumps early cts route eco finish routed-checks equiv-final equiv-final-bad

# Rebuild from a clean checkout to GDS and run the whole sign-off and the own scripts
.PHONY: signoff
signoff:
	rm -rf $(SYNTH_DIR) $(FLOW_BUILD_DIR)
	$(MAKE) synth place cts route finish gds views views-check
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full
	$(MAKE) scan-shift reset-xcheck clock-report targets
