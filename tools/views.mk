# Hand-off views with laypnr, and the GDS merge

VIEWS_DIR ?= build/views
VIEWS_DEF ?= $(FLOW_BUILD_DIR)/final/hfu.def
VIEWS_ODB ?= $(FLOW_BUILD_DIR)/final/hfu.odb
VIEWS_GDS ?= $(VIEWS_DIR)/hfu.gds
# 1 accepts a placed design (no tree, no signal wires) for development only
VIEWS_UNROUTED ?= 0
VIEWS_MODES := func shift
VIEWS_CORNERS := ss tt ff
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_UNROUTED=$(VIEWS_UNROUTED) THREADS=$(THREADS)

# Kit views for the merge
# The kit has no layout of the fake SRAMs, so they may stay empty. A macro GDS that
# the kit gains is picked up here.
GDS_KIT = $(FLOW_HOME)/platforms/asap7
GDS_MACROS = fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64
GDS_TECH_LEF = $(GDS_KIT)/lef/asap7_tech_1x_201209.lef
GDS_LEFS = $(foreach vt,L R SL,$(GDS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(GDS_MACROS),$(GDS_KIT)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,L R SL,$(GDS_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(wildcard $(foreach macro,$(GDS_MACROS),$(GDS_KIT)/gds/$(macro).gds))
views_space := $(subst ,, )
GDS_ALLOW_EMPTY = $(subst $(views_space),|,$(strip $(GDS_MACROS)))

.PHONY: gds views check-gds-bad

# Merge the layout with the cells' GDS
gds: $(VIEWS_GDS)
$(VIEWS_GDS): $(VIEWS_DEF) scripts/gds_merge.py
	@mkdir -p $(VIEWS_DIR) $(@D)
	$(VIEWS_PYTHON) scripts/gds_merge.py --def $(VIEWS_DEF) --top hfu \
	    --tech-lef $(GDS_TECH_LEF) $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --lyt $(GDS_KIT)/KLayout/asap7.lyt --lyp $(GDS_KIT)/KLayout/asap7.lyp \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' $(if $(filter 1,$(VIEWS_UNROUTED)),--allow-unrouted) \
	    --work $(VIEWS_DIR)/gds_work --out $@ --report $(VIEWS_DIR)/gds.rpt

# Show that the merge refuses each bad input
check-gds-bad:
	$(VIEWS_PYTHON) tests/cases/gds_cases.py --platform $(GDS_KIT) --work $(VIEWS_DIR)/gds_cases

# Abstract, netlist and parasitics in one session
$(VIEWS_DIR)/hfu.lef $(VIEWS_DIR)/hfu.v $(VIEWS_DIR)/hfu.spef &: $(VIEWS_ODB) flow/views.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_STEP=block $(VIEWS_ENV) $(PNR) $(PNR_FLAGS) -log $(VIEWS_LOGS)/block.log flow/views.tcl \
	    || { rm -f $(VIEWS_DIR)/hfu.lef $(VIEWS_DIR)/hfu.v $(VIEWS_DIR)/hfu.spef; exit 1; }

# Constraints of each mode as the layout resolves them
$(VIEWS_DIR)/sdc/hfu_%_layout.sdc: constraints/hfu_%.sdc $(VIEWS_ODB) flow/views.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_STEP=sdc VIEWS_MODE=$* VIEWS_SDC=$< $(VIEWS_ENV) \
	    $(PNR) $(PNR_FLAGS) -log $(VIEWS_LOGS)/sdc_$*.log flow/views.tcl || { rm -f $@; exit 1; }

# One timing model per mode and corner, each in a session with that corner alone
# A session with several corners gives every model the slow clock-to-output.
define views_model
$(VIEWS_DIR)/hfu_$(1)_$(2).lib: constraints/hfu_$(1).sdc $(VIEWS_ODB) $(VIEWS_DIR)/hfu.spef flow/views.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_STEP=model VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SDC=constraints/hfu_$(1).sdc $(VIEWS_ENV) \
	    $(PNR) $(PNR_FLAGS) -log $(VIEWS_LOGS)/model_$(1)_$(2).log flow/views.tcl || { rm -f $$@; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

VIEWS_MODELS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/hfu_$(mode)_$(corner).lib))

# Hold the models to the corner order
$(VIEWS_DIR)/models.ok: $(VIEWS_MODELS) flow/views.tcl
	VIEWS_STEP=check $(VIEWS_ENV) $(PNR) $(PNR_FLAGS) -log $(VIEWS_LOGS)/check.log flow/views.tcl
	touch $@

views: $(VIEWS_GDS) $(VIEWS_DIR)/hfu.lef $(VIEWS_DIR)/hfu.v $(VIEWS_DIR)/hfu.spef \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/hfu_$(mode)_layout.sdc) $(VIEWS_DIR)/models.ok
	@echo "views: written to $(VIEWS_DIR)"
