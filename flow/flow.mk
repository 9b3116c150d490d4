# Layout stages

THREADS ?= 4
SYNTH_DIR ?= build/synth
FLOW_NETLIST ?= $(SYNTH_DIR)/hfu.v
FLOW_SDC ?= constraints/hfu_func.sdc
FLOW_SHIFT_SDC ?= constraints/hfu_shift.sdc
FLOW_BUILD_DIR ?= build/flow
PICTURE_TOOL ?= openroad
FLOW_DIR := flow

FLOW_ENV = FLOW_HOOKS=$(FLOW_HOOKS) FLOW_BUILD_DIR=$(FLOW_BUILD_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) THREADS=$(THREADS)

# Stage inputs
# A stage is redone when the hash of its inputs changes. The hash file is rewritten only then,
# so make sees a new date only for new content.
FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) $(addprefix $(FLOW_DIR)/,config.tcl floorplan.tcl macros.tcl taps.tcl grid.tcl pins.tcl scan_swap.tcl)
PLACE_INPUTS = $(FLOW_BUILD_DIR)/floorplan/hfu.odb $(FLOW_SDC) $(addprefix $(FLOW_DIR)/,config.tcl place.tcl scan_stitch.tcl clock_mux.tcl)
CTS_INPUTS = $(FLOW_BUILD_DIR)/place/hfu.odb $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(addprefix $(FLOW_DIR)/,config.tcl cts.tcl clock_gates.tcl clock_mux.tcl scan_reorder.tcl modes.tcl test_clock.tcl)
ROUTE_INPUTS = $(FLOW_BUILD_DIR)/cts/hfu.odb $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(FLOW_HOOKS) $(addprefix $(FLOW_DIR)/,config.tcl route.tcl modes.tcl)
ECO_INPUTS = $(FLOW_BUILD_DIR)/route/hfu.odb $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(FLOW_HOOKS) $(addprefix $(FLOW_DIR)/,config.tcl eco.tcl modes.tcl)
FINISH_INPUTS = $(FLOW_BUILD_DIR)/eco/hfu.odb $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(FLOW_HOOKS) $(addprefix $(FLOW_DIR)/,config.tcl finish.tcl modes.tcl)

define stage_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo "THREADS=$(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(@D)) changed"; fi
endef

.PHONY: floorplan place cts route eco finish picture check-floorplan check-floorplan-bad FORCE
FORCE:

$(FLOW_BUILD_DIR)/floorplan/inputs.sha256: $(FLOW_NETLIST) FORCE
	$(call stage_hash,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD_DIR)/place/inputs.sha256: $(FLOW_BUILD_DIR)/floorplan/hfu.odb FORCE
	$(call stage_hash,$(PLACE_INPUTS))

# Floorplan: outline, macros, taps, grid, pins and scan flops
$(FLOW_BUILD_DIR)/floorplan/hfu.odb: $(FLOW_BUILD_DIR)/floorplan/inputs.sha256
	$(FLOW_ENV) $(PNR) $(PNR_FLAGS) -log $(@D)/floorplan.log $(FLOW_DIR)/floorplan.tcl || { rm -f $@; exit 1; }

# Placement: scan stitching, timing-driven placement and setup repair
$(FLOW_BUILD_DIR)/place/hfu.odb: $(FLOW_BUILD_DIR)/place/inputs.sha256
	$(FLOW_ENV) $(PNR) $(PNR_FLAGS) -log $(@D)/place.log $(FLOW_DIR)/place.tcl || { rm -f $@; exit 1; }

$(FLOW_BUILD_DIR)/place/hfu.def $(FLOW_BUILD_DIR)/place/hfu.v: $(FLOW_BUILD_DIR)/place/hfu.odb

$(FLOW_BUILD_DIR)/cts/inputs.sha256: $(FLOW_BUILD_DIR)/place/hfu.odb FORCE
	$(call stage_hash,$(CTS_INPUTS))

# Clock trees, clk_cfg padding, setup and hold repair
$(FLOW_BUILD_DIR)/cts/hfu.odb: $(FLOW_BUILD_DIR)/cts/inputs.sha256
	$(FLOW_ENV) $(PNR) $(PNR_FLAGS) -log $(@D)/cts.log $(FLOW_DIR)/cts.tcl || { rm -f $@; exit 1; }

$(FLOW_BUILD_DIR)/route/inputs.sha256: $(FLOW_BUILD_DIR)/cts/hfu.odb FORCE
	$(call stage_hash,$(ROUTE_INPUTS))

# Global route, repair, detailed route and repair on extracted wires
$(FLOW_BUILD_DIR)/route/hfu.odb: $(FLOW_BUILD_DIR)/route/inputs.sha256
	$(FLOW_ENV) $(PNR) $(PNR_FLAGS) -log $(@D)/route.log $(FLOW_DIR)/route.tcl || { rm -f $@; exit 1; }

$(FLOW_BUILD_DIR)/eco/inputs.sha256: $(FLOW_BUILD_DIR)/route/hfu.odb FORCE
	$(call stage_hash,$(ECO_INPUTS))

# Routing ECO: supply via stacks beside the last markers taken out, and the markers mended
$(FLOW_BUILD_DIR)/eco/hfu.odb: $(FLOW_BUILD_DIR)/eco/inputs.sha256
	$(FLOW_ENV) $(PNR) $(PNR_FLAGS) -log $(@D)/eco.log $(FLOW_DIR)/eco.tcl || { rm -f $@; exit 1; }

$(FLOW_BUILD_DIR)/final/inputs.sha256: $(FLOW_BUILD_DIR)/eco/hfu.odb FORCE
	$(call stage_hash,$(FINISH_INPUTS))

# Fill, checks of wiring and rules, and the final database, DEF and netlist
$(FLOW_BUILD_DIR)/final/hfu.odb: $(FLOW_BUILD_DIR)/final/inputs.sha256
	$(FLOW_ENV) $(PNR) $(PNR_FLAGS) -log $(@D)/finish.log $(FLOW_DIR)/finish.tcl || { rm -f $@; exit 1; }

$(FLOW_BUILD_DIR)/final/hfu.def $(FLOW_BUILD_DIR)/final/hfu.v: $(FLOW_BUILD_DIR)/final/hfu.odb

floorplan: $(FLOW_BUILD_DIR)/floorplan/hfu.odb
place: $(FLOW_BUILD_DIR)/place/hfu.odb
cts: $(FLOW_BUILD_DIR)/cts/hfu.odb
route: $(FLOW_BUILD_DIR)/route/hfu.odb
eco: $(FLOW_BUILD_DIR)/eco/hfu.odb
finish: $(FLOW_BUILD_DIR)/final/hfu.odb

# Picture of the placed block
picture: $(FLOW_BUILD_DIR)/place/hfu.png
$(FLOW_BUILD_DIR)/place/hfu.png: $(FLOW_BUILD_DIR)/place/hfu.odb $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_BUILD_DIR)/place/hfu.def FLOW_IMAGE=$@ $(FLOW_ENV) \
		$(PICTURE_TOOL) -no_init -no_splash -exit -threads $(THREADS) $(FLOW_DIR)/picture.tcl

# Floorplan and scan check on the placed block, and on the bad cases
CHECK_SETTINGS = $(addprefix $(FLOW_DIR)/,config.tcl macros.tcl scan_stitch.tcl)

check-floorplan: $(FLOW_BUILD_DIR)/place/hfu.odb
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD_DIR)/place/hfu.def --settings $(CHECK_SETTINGS)

check-floorplan-bad: $(FLOW_BUILD_DIR)/place/hfu.odb
	python3 tests/cases/floorplan_cases.py --def $(FLOW_BUILD_DIR)/place/hfu.def --settings $(CHECK_SETTINGS) \
		--work $(FLOW_BUILD_DIR)/floorplan_cases
