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
# Name of the layout, for the comments of the written constraints
VIEWS_LAYOUT ?= $(VIEWS_ODB)
VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_UNROUTED=$(VIEWS_UNROUTED) VIEWS_LAYOUT=$(VIEWS_LAYOUT) THREADS=$(THREADS)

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

# Abstract and netlist
$(VIEWS_DIR)/hfu.lef $(VIEWS_DIR)/hfu.v &: $(VIEWS_ODB) flow/views.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_STEP=block $(VIEWS_ENV) $(PNR) $(PNR_FLAGS) -log $(VIEWS_LOGS)/block.log flow/views.tcl \
	    || { rm -f $(VIEWS_DIR)/hfu.lef $(VIEWS_DIR)/hfu.v; exit 1; }

# Parasitics of the routed wires, extracted as sign-off extracts them
# laypnr's extraction leaves out the kit's via resistance, so plain OpenROAD reads the DEF.
VIEWS_EXTRACT_TOOL ?= openroad
ifeq ($(VIEWS_UNROUTED),1)
$(VIEWS_DIR)/hfu.spef: $(VIEWS_DIR)/hfu.lef
	@test -s $@ || { echo "views: no estimated parasitics in $@"; exit 1; }
else
$(VIEWS_DIR)/hfu.spef: $(VIEWS_DEF) flow/views.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_STEP=parasitics VIEWS_DEF=$(VIEWS_DEF) $(VIEWS_ENV) \
	    $(VIEWS_EXTRACT_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(VIEWS_LOGS)/parasitics.log \
	    flow/views.tcl || { rm -f $@; exit 1; }
endif

# One timing model per mode and corner, each in a session with that corner alone
# A session with several corners gives every model the slow clock-to-output. The same
# session writes the mode's constraints with the clock arrivals of that corner as numbers,
# and the slack of the sample ports that the read-back compares with the model.
define views_model
$(VIEWS_DIR)/hfu_$(1)_$(2).lib $(VIEWS_DIR)/sdc/hfu_$(1)_$(2).sdc &: \
	    constraints/hfu_$(1).sdc $(VIEWS_ODB) $(VIEWS_DIR)/hfu.spef flow/views.tcl flow/views_ports.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_STEP=model VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SDC=constraints/hfu_$(1).sdc $(VIEWS_ENV) \
	    $(PNR) $(PNR_FLAGS) -log $(VIEWS_LOGS)/model_$(1)_$(2).log flow/views.tcl \
	    || { rm -f $(VIEWS_DIR)/hfu_$(1)_$(2).lib $(VIEWS_DIR)/sdc/hfu_$(1)_$(2).sdc; exit 1; }

# The sample ports' slack on the layout under the written constraints
$(VIEWS_DIR)/hfu_$(1)_$(2)_ports.rpt: $(VIEWS_DIR)/sdc/hfu_$(1)_$(2).sdc
	VIEWS_STEP=ports VIEWS_MODE=$(1) VIEWS_CORNER=$(2) $(VIEWS_ENV) \
	    $(PNR) $(PNR_FLAGS) -log $(VIEWS_LOGS)/ports_$(1)_$(2).log flow/views.tcl || { rm -f $$@; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

VIEWS_MODELS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/hfu_$(mode)_$(corner).lib))

# Hold the models to the corner order
$(VIEWS_DIR)/models.ok: $(VIEWS_MODELS) $(VIEWS_MODELS:.lib=_ports.rpt) flow/views.tcl
	VIEWS_STEP=check $(VIEWS_ENV) $(PNR) $(PNR_FLAGS) -log $(VIEWS_LOGS)/check.log flow/views.tcl
	touch $@

views: $(VIEWS_GDS) $(VIEWS_DIR)/hfu.lef $(VIEWS_DIR)/hfu.v $(VIEWS_DIR)/hfu.spef $(VIEWS_DIR)/models.ok
	@echo "views: written to $(VIEWS_DIR)"

# Read each view back by the tool that will use it
# The router takes the abstract into an empty top, the layout viewer the GDS, and the timer
# each model in a top of its own, where the sample ports' slack is compared with the block's.
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check
VIEWS_CHECK_TOOL ?= openroad
# A model's slack at the sample ports must match the block's own within this many ps. The
# tables interpolate the block's delays, which cost at most 1.0 ps on layout route_fa03d91.
VIEWS_CHECK_TOLERANCE ?= 2.0
VIEWS_CHECK_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_DEF=$(VIEWS_DEF) \
	VIEWS_BUMPS=$(BUMP_FILE) VIEWS_CHECK_TOLERANCE=$(VIEWS_CHECK_TOLERANCE) THREADS=$(THREADS)
VIEWS_CHECK_RUN = $(VIEWS_CHECK_TOOL) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: views-check views-check-bad
views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "views-check: abstract by the router"
	VIEWS_CHECK_STEP=abstract $(VIEWS_CHECK_ENV) $(VIEWS_CHECK_RUN) -log $(VIEWS_CHECK_DIR)/abstract.log flow/views_check.tcl
	@echo "views-check: abstract and GDS by the layout viewer"
	$(VIEWS_PYTHON) scripts/views_gds_check.py --gds $(VIEWS_GDS) --lef $(VIEWS_DIR)/hfu.lef --tech-lef $(GDS_TECH_LEF) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --report $(VIEWS_CHECK_DIR)/gds.rpt
	@for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    echo "views-check: $$mode model at $$corner by the timer"; \
	    VIEWS_CHECK_STEP=model VIEWS_CHECK_MODE=$$mode VIEWS_CHECK_CORNER=$$corner $(VIEWS_CHECK_ENV) \
	        $(VIEWS_CHECK_RUN) -log $(VIEWS_CHECK_DIR)/model_$${mode}_$${corner}.log flow/views_check.tcl || exit 1; \
	done; done
	@echo "views-check: every view read back"

# Show that the read-back fails on a bad view
# Each case links every view into a folder of its own and spoils one of them.
VIEWS_BAD_DIR = $(VIEWS_DIR)/bad
define views_bad_case
	@rm -rf $(VIEWS_BAD_DIR)/$(1) && mkdir -p $(VIEWS_BAD_DIR)/$(1)/sdc
	@for view in $(abspath $(wildcard $(VIEWS_DIR)/hfu*)); do ln -s $$view $(VIEWS_BAD_DIR)/$(1)/; done
	@for view in $(abspath $(wildcard $(VIEWS_DIR)/sdc/*.sdc)); do ln -s $$view $(VIEWS_BAD_DIR)/$(1)/sdc/; done
	@cd $(VIEWS_BAD_DIR)/$(1) && $(2)
	@if $(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_BAD_DIR)/$(1) > $(VIEWS_BAD_DIR)/$(1).log 2>&1; then \
	    echo "views-check-bad: $(1) passed the read-back"; exit 1; fi
	@grep -q "views-check: FAIL" $(VIEWS_BAD_DIR)/$(1).log || { echo "views-check-bad: $(1) failed without a verdict"; exit 1; }
	@echo "views-check-bad: $(1) failed as it must: $$(grep -m1 'views-check: FAIL' $(VIEWS_BAD_DIR)/$(1).log)"
endef

views-check-bad:
	$(call views_bad_case,truncated_lef,rm hfu.lef && head -c 300000 $(abspath $(VIEWS_DIR))/hfu.lef > hfu.lef)
	$(call views_bad_case,truncated_liberty,rm hfu_func_tt.lib && head -c 2000000 $(abspath $(VIEWS_DIR))/hfu_func_tt.lib > hfu_func_tt.lib)
	$(call views_bad_case,missing_liberty,rm hfu_shift_ff.lib)
	$(call views_bad_case,slow_model_as_fast,rm hfu_func_ff.lib && ln -s $(abspath $(VIEWS_DIR))/hfu_func_ss.lib hfu_func_ff.lib)
