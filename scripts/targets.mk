# Own target checks

TARGETS_DIR ?= build/targets
TARGETS_DB ?= build/flow/final/hfu.odb
TARGETS_DEF ?= $(basename $(TARGETS_DB)).def
TARGETS_SPEF ?=
TARGETS_PENDING ?= signoff/pending

# One session a mode and corner, at a fixed thread count
# The router reads its own database. Plain OpenROAD needs TARGETS_DB to be a DEF.
CLOCK_THREADS ?= 2
CLOCK_TOOL ?= $(PNR)
CLOCK_TOOL_FLAGS ?= -no_init -no_splash -exit -threads $(CLOCK_THREADS)
CLOCK_RUNS := func_ss func_tt func_ff shift_ss shift_tt shift_ff
CLOCK_DIR := $(TARGETS_DIR)/clock
CLOCK_REPORTS := $(addprefix $(CLOCK_DIR)/,$(addsuffix .json,$(CLOCK_RUNS)))

.PHONY: clock-report targets targets-bad targets-always

targets-always:

# Clock report of one mode at one corner, made afresh on every call
$(CLOCK_DIR)/%.json: $(TARGETS_DB) scripts/clock_tree.tcl $(FLOW_HOOKS) targets-always
	@test -n "$(CLOCK_TOOL)" || { echo "clock report: no layout tool is set (CLOCK_TOOL)"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/$*.sinks
	@echo "clock report: $(word 1,$(subst _, ,$*)) mode at $(word 2,$(subst _, ,$*)) on $(TARGETS_DB)"
	CLOCK_DB=$(TARGETS_DB) CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) \
		CLOCK_OUT=$(@D) CLOCK_SPEF=$(TARGETS_SPEF) FLOW_HOOKS=$(FLOW_HOOKS) THREADS=$(CLOCK_THREADS) \
		$(CLOCK_TOOL) $(CLOCK_TOOL_FLAGS) -log $(@D)/$*.log scripts/clock_tree.tcl

clock-report: $(CLOCK_REPORTS)

# Judge every own target on the clock reports and the layout
targets: clock-report $(TARGETS_DEF)
	python3 scripts/check_targets.py --clock-dir $(CLOCK_DIR) --def $(TARGETS_DEF) \
		--pending $(TARGETS_PENDING) --out $(TARGETS_DIR)/targets.json

# Show that the target check fails on each bad case
targets-bad: clock-report $(TARGETS_DEF)
	python3 tests/cases/targets_cases.py --clock-dir $(CLOCK_DIR) --def $(TARGETS_DEF) \
		--pending $(TARGETS_PENDING) --work $(TARGETS_DIR)/cases

# Size table of the plan, from the synthesized netlist and the routed layout
SIZE_NETLIST ?= $(SYNTH_DIR)/hfu.v
SIZE_RUN ?=

.PHONY: size-table
size-table: $(SIZE_NETLIST) $(TARGETS_DEF)
	python3 scripts/size_table.py --netlist $(SIZE_NETLIST) --def $(TARGETS_DEF) --run "$(SIZE_RUN)" \
		--out doc/size_table.inc

# Figures of the integration notes, from the views of one layout and its whole sign-off run
# Name the runs on the command line, for example INTEGRATION_LAYOUT=route_e3e398a.
INTEGRATION_VIEWS ?= $(VIEWS_DIR)
INTEGRATION_CHAINS ?= $(FLOW_BUILD_DIR)/cts/scan_chains.txt
INTEGRATION_BUMPS ?= $(BUMP_FILE)
INTEGRATION_SIGNOFF ?= build/signoff/full
INTEGRATION_LIMITS ?= signoff/hfu.limits.toml
INTEGRATION_LAYOUT ?=
INTEGRATION_VIEWS_RUN ?=
INTEGRATION_SIGNOFF_RUN ?=
INTEGRATION_DOC_DIR := doc/integration
INTEGRATION_PARTS ?= layout signoff

.PHONY: integration-figures integration-figures-layout integration-figures-signoff integration-figures-bad
integration-figures: integration-figures-layout integration-figures-signoff

integration-figures-layout:
	python3 scripts/integration_figures.py layout --views $(INTEGRATION_VIEWS) --chains $(INTEGRATION_CHAINS) \
		--bumps $(INTEGRATION_BUMPS) --layout "$(INTEGRATION_LAYOUT)" --views-run "$(INTEGRATION_VIEWS_RUN)" \
		--out $(INTEGRATION_DOC_DIR)

integration-figures-signoff:
	python3 scripts/integration_figures.py signoff --report $(INTEGRATION_SIGNOFF) --limits $(INTEGRATION_LIMITS) \
		--layout "$(INTEGRATION_LAYOUT)" --run "$(INTEGRATION_SIGNOFF_RUN)" --out $(INTEGRATION_DOC_DIR)

# Show that the figures fail on each bad input
integration-figures-bad:
	python3 tests/cases/integration_cases.py --views $(INTEGRATION_VIEWS) --chains $(INTEGRATION_CHAINS) \
		--bumps $(INTEGRATION_BUMPS) --report $(INTEGRATION_SIGNOFF) --limits $(INTEGRATION_LIMITS) \
		--parts $(INTEGRATION_PARTS) $(if $(INTEGRATION_LAYOUT),--layout $(INTEGRATION_LAYOUT)) \
		--work build/integration_cases
