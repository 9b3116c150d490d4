# Equivalence of a netlist to the RTL with eqcheck

EQUIV_NETLIST ?= $(SYNTH_DIR)/hfu.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= build/equiv
EQUIV_RTL_SUMS ?= $(SYNTH_DIR)/rtl.sha256
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
EQUIV_CLOCKS = clk_core, clk_cfg, clk_mem, clk_tst
# The layout swaps and sizes cells into RVT too, so the job reads every Vt
EQUIV_LIBS ?= $(SYNTH_LIBS) \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
EQUIV_DEPTH_FLAG = $(if $(strip $(TRACKER_DEPTH)),-G TRACKER_DEPTH=$(TRACKER_DEPTH))

# eqcheck refuses paths through symbolic links (build/ is one) and inputs in
# its own folder, so it runs in the real folder with its inputs in in/.
.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@set -euo pipefail; \
	mkdir -p $(EQUIV_DIR); \
	work=$$(realpath $(EQUIV_DIR)); \
	sha256sum --quiet -c $(EQUIV_RTL_SUMS) || { echo "equiv: the RTL has changed since synthesis"; exit 1; }; \
	rm -rf $$work/in; \
	mkdir -p $$work/in; \
	echo "equiv: reference from the RTL"; \
	gatesyn ref --top hfu $(addprefix --lib ,$(SYNTH_LIBS)) $(EQUIV_DEPTH_FLAG) --remove-port scan_out \
	    --findings $$work/findings.txt -o $$work/in/ref.v $(RTL_FILES) 2>&1 | tee $$work/ref.log; \
	echo "equiv: $(EQUIV_NETLIST) without scan_out"; \
	perl -0pe 's{(module\s+hfu\s*\()(.*?)(\);)}{$$1 . join(", ", grep { $$_ ne "scan_out" } map { s/^\s+|\s+$$//gr } split(/,/, $$2)) . $$3}se; s{\boutput\s+(\[31:0\]\s*)scan_out;}{wire $$1scan_out;}' \
	    $(EQUIV_NETLIST) > $$work/in/net.v; \
	grep -q "wire \[31:0\] *scan_out;" $$work/in/net.v || { echo "equiv: scan_out not found in $(EQUIV_NETLIST)"; exit 1; }; \
	cp -r $(EQUIV_STAGES) $$work/in/stages; \
	{ \
	    echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: hfu"; \
	    echo "verilog_design2_top: hfu"; \
	    echo "liberty_files: [$$(echo $(EQUIV_LIBS) | sed 's/ /, /g')]"; \
	    echo "mode: replace"; \
	    echo "golden_x: free"; \
	    echo "coarse_cells: true"; \
	    echo "clock: [$(EQUIV_CLOCKS)]"; \
	    echo "control_rule: off"; \
	    echo "constants: {scan_en: 0}"; \
	    echo "hints: [in/stages]"; \
	    echo "threads: $(EQUIV_THREADS)"; \
	    echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	    echo "report_json: report.json"; \
	    echo "log_file: eqcheck.log"; \
	} > $$work/job.yaml; \
	echo "equiv: proving in $$work"; \
	cd $$work && eqcheck --config job.yaml; \
	echo "equiv: PASS"

# Sequential equivalence of a mutant with eqcheck, at the top
# The mutant is this checkout's RTL with MUTANT_PATCH applied in a copy under
# MUTANT_DIR. A macro whose model is listed in MUTANT_MODELS is elaborated
# from it instead of being compared at its pins, so that a change of its
# enables is judged by what it reads. Registers that no reset sets power up
# alike in both designs (unset_registers: coupled), as in one simulation.
MUTANT_PATCH ?=
MUTANT_DIR ?= build/mutants/$(basename $(notdir $(MUTANT_PATCH)))
MUTANT_MODELS ?=
MUTANT_THREADS ?= 2
MUTANT_WALL_S ?= 3000
MUTANT_EXPECT ?= 0
MUTANT_MACRO_LIBS = $(filter-out $(foreach model,$(MUTANT_MODELS),%/$(basename $(notdir $(model))).lib),$(filter %fakeram7_64x256.lib %fakeregfile_64x64.lib %fakeregfile_128x64.lib,$(SYNTH_LIBS)))

.PHONY: mutant-equiv mutant-equiv-survivors mutant-equiv-observable
mutant-equiv:
	@test -n "$(MUTANT_PATCH)" || { echo "mutant-equiv: no MUTANT_PATCH"; exit 1; }
	@status=0; \
	EQUIV_MUTANT_LIBS="$(firstword $(SYNTH_LIBS)) $(MUTANT_MACRO_LIBS)" \
	EQUIV_MUTANT_RESET="rst_core_n: 0, rst_cfg_n: 0, rst_mem_n: 0" \
	EQUIV_MUTANT_CLOCKS="$(EQUIV_CLOCKS)" \
	EQUIV_MUTANT_CONSTANTS="scan_en: 0, test_mode: 0" \
	EQUIV_MUTANT_CONTROL_RULE=off EQUIV_MUTANT_UNSET=coupled \
	RESET_CYCLES=6 TRACKER_DEPTH=$(or $(TRACKER_DEPTH),32) \
	tools/mutant_equiv.sh hfu $(MUTANT_PATCH) $(MUTANT_DIR) $(MUTANT_THREADS) $(MUTANT_WALL_S) \
	    $(RTL_FILES) $(MUTANT_MODELS) || status=$$?; \
	if [ $$status -eq $(MUTANT_EXPECT) ]; then \
	    echo "mutant-equiv: $(notdir $(MUTANT_PATCH)) gave exit $$status as expected"; \
	else \
	    echo "mutant-equiv: $(notdir $(MUTANT_PATCH)) gave exit $$status, expected $(MUTANT_EXPECT)"; exit 1; \
	fi

# Survivors that are claimed equivalent must prove so
mutant-equiv-survivors:
	$(MAKE) mutant-equiv MUTANT_PATCH=tests/cases/mutant_issue_833.patch
	$(MAKE) mutant-equiv MUTANT_PATCH=tests/cases/mutant_rf_128x64_15.patch MUTANT_MODELS=model/fakeregfile_128x64.sv

# Observable mutants of the same logic must be found to differ
mutant-equiv-observable:
	$(MAKE) mutant-equiv MUTANT_PATCH=tests/cases/mutant_issue_pre_poison.patch MUTANT_EXPECT=1
	$(MAKE) mutant-equiv MUTANT_PATCH=tests/cases/mutant_rf_128x64_fetch.patch MUTANT_MODELS=model/fakeregfile_128x64.sv MUTANT_EXPECT=1
