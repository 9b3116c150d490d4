# Netlist simulations with Poppy

SIM_DIR ?= build/scan_sim
SIM_THREADS ?= 3
SIM_TIMEOUT_S ?= 900
SCAN_NETLIST ?= $(FLOW_BUILD_DIR)/final/hfu.v
SCAN_CHAINS ?= $(FLOW_BUILD_DIR)/place/scan_chains.txt
SCAN_DIR ?= $(SIM_DIR)/shift
RESET_NETLIST ?= $(SCAN_NETLIST)
RESET_DIR ?= $(SIM_DIR)/reset

# Four-state runs from X with the kit's cell models and no timing
SIM_FLAGS = -nospecify --threads $(SIM_THREADS) --seed 1
SIM_RUN = timeout $(SIM_TIMEOUT_S) poppy sim -f $(SIM_CELL_DIR)/cells.f $(MACRO_MODELS)

# Kit cell models in every Vt
# The kit ships RVT models only, and the netlist mixes RVT, LVT and SLVT cells, so each file is
# copied once for each Vt suffix. The primitives are guarded by the kit, so the copies coexist.
SIM_CELL_DIR = $(SIM_DIR)/cells
SIM_KIT_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_KIT_FILES = $(addprefix $(SIM_KIT_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

$(SIM_CELL_DIR)/cells.f: $(SIM_KIT_FILES)
	@mkdir -p $(@D)
	@rm -f $@.new
	@for source in $(SIM_KIT_FILES); do \
	    for vt in R L SL; do \
	        target=$(@D)/$$(basename $$source .v)_$$vt.v; \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $$target; \
	        echo $$target >> $@.new; \
	    done; \
	done
	@mv $@.new $@
	@echo "sim: $$(wc -l < $@) cell model files in $(@D)"

.PHONY: scan-shift reset-xcheck scan-bad reset-bad

# Shift a pattern through every chain of the netlist
scan-shift: $(SIM_CELL_DIR)/cells.f
	@set -uo pipefail; \
	mkdir -p $(SCAN_DIR); \
	rm -f $(SCAN_DIR)/chains.svh $(SCAN_DIR)/chains.rpt $(SCAN_DIR)/trace.log $(SCAN_DIR)/sim.log; \
	echo "scan-shift: $(SCAN_NETLIST), chains from $(SCAN_CHAINS)"; \
	test -f $(SCAN_NETLIST) || { echo "scan-shift: FAIL, no netlist $(SCAN_NETLIST)"; exit 1; }; \
	start=$$(date +%s); \
	python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --models $$(cat $(SIM_CELL_DIR)/cells.f) $(MACRO_MODELS) --out $(SCAN_DIR) 2>&1 | tee $(SCAN_DIR)/trace.log; \
	trace=$${PIPESTATUS[0]}; \
	$(SIM_RUN) $(SCAN_NETLIST) -I $(SCAN_DIR) -I tests/scan tests/scan/scan_shift_tb.sv \
	    --top scan_shift_tb $(SIM_FLAGS) 2>&1 | tee $(SCAN_DIR)/sim.log; \
	sim=$${PIPESTATUS[0]}; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$trace -eq 0 ] && [ $$sim -eq 0 ] && grep -q '^SCAN SHIFT PASS: 32 chains' $(SCAN_DIR)/sim.log; then \
	    echo "scan-shift: PASS in $$seconds s"; \
	else \
	    echo "scan-shift: FAIL in $$seconds s (trace exit $$trace, simulation exit $$sim)"; \
	    exit 1; \
	fi

# Run the netlist from X through reset in functional mode and watch the control outputs
reset-xcheck: $(SIM_CELL_DIR)/cells.f
	@set -uo pipefail; \
	mkdir -p $(RESET_DIR); \
	rm -f $(RESET_DIR)/sim.log; \
	echo "reset-xcheck: $(RESET_NETLIST)"; \
	test -f $(RESET_NETLIST) || { echo "reset-xcheck: FAIL, no netlist $(RESET_NETLIST)"; exit 1; }; \
	start=$$(date +%s); \
	$(SIM_RUN) $(RESET_NETLIST) -I tests/scan tests/scan/reset_xcheck_tb.sv \
	    --top reset_xcheck_tb $(SIM_FLAGS) 2>&1 | tee $(RESET_DIR)/sim.log; \
	sim=$${PIPESTATUS[0]}; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$sim -eq 0 ] && grep -q '^RESET XCHECK PASS: 28 control outputs' $(RESET_DIR)/sim.log; then \
	    echo "reset-xcheck: PASS in $$seconds s"; \
	else \
	    echo "reset-xcheck: FAIL in $$seconds s (simulation exit $$sim)"; \
	    exit 1; \
	fi

# Show that both checks fail on edited copies of the netlist
SIM_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

scan-bad: $(SIM_CELL_DIR)/cells.f
	python3 tests/cases/scan_cases.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --models $$(cat $(SIM_CELL_DIR)/cells.f) $(MACRO_MODELS) --work $(SIM_DIR)/scan_cases \
	    --check "$(SIM_MAKE) scan-shift SCAN_NETLIST={netlist} SCAN_CHAINS={chains} SCAN_DIR={work}"

reset-bad: $(SIM_CELL_DIR)/cells.f
	python3 tests/cases/reset_cases.py --netlist $(RESET_NETLIST) \
	    --models $$(cat $(SIM_CELL_DIR)/cells.f) $(MACRO_MODELS) --work $(SIM_DIR)/reset_cases \
	    --check "$(SIM_MAKE) reset-xcheck RESET_NETLIST={netlist} RESET_DIR={work}"

# One-sided resets of the asynchronous FIFOs, with synchronizers of random latency
# The model replaces rtl/hfu_sync.sv in these runs only. The FIFO bench sweeps every pointer value,
# empty and filled, and the top-level reset runs repeat on the same model.
FIFO_RESET_DIR ?= build/fifo_reset
FIFO_RESET_SEEDS ?= 1 2 3
FIFO_RESET_TESTS ?= reset_core reset_mem
FIFO_SOURCE ?= rtl/hfu_async_fifo.sv
SYNC_RANDOM_MODEL ?= model/hfu_sync_random.sv
SYNC_SKEW_PS ?= 900
FIFO_RESET_FLAGS = -nospecify --timescale 1ns/1ps --threads 1
FIFO_RESET_TIMEOUT_S ?= 600

.PHONY: fifo-reset
fifo-reset:
	@$(MAKE) --no-print-directory $(KIT_CELL_MODELS)
	@set -uo pipefail; \
	mkdir -p $(FIFO_RESET_DIR); \
	runs=0; failed=0; \
	top_files="$$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(f for f in d['files'] + d['bench']['files'] if f != 'rtl/hfu_sync.sv'))")"; \
	for seed in $(FIFO_RESET_SEEDS); do \
	    log=$(FIFO_RESET_DIR)/fifo_seed$$seed.log; \
	    echo "fifo-reset: FIFO sweep of $(FIFO_SOURCE), synchronizer seed $$seed"; \
	    timeout $(FIFO_RESET_TIMEOUT_S) poppy sim $(KIT_CELL_MODELS) $(SYNC_RANDOM_MODEL) rtl/hfu_clock_gate.sv $(FIFO_SOURCE) \
	        tb/hfu_fifo_reset_tb.sv --top hfu_fifo_reset_tb $(FIFO_RESET_FLAGS) +seed=$$seed +sync_seed=$$seed +sync_skew_ps=$(SYNC_SKEW_PS) > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^\[.*(pointer|side on|scenarios)|FIFO RESET FAIL at' $$log | head -80; \
	    runs=$$((runs + 1)); \
	    if [ $$status -ne 0 ] || ! grep -q '^FIFO RESET PASS' $$log; then \
	        echo "fifo-reset: FIFO sweep seed $$seed FAIL (exit $$status), log $$log"; failed=$$((failed + 1)); \
	    else \
	        echo "fifo-reset: FIFO sweep seed $$seed $$(grep '^FIFO RESET PASS' $$log)"; \
	    fi; \
	    for test in $(FIFO_RESET_TESTS); do \
	        log=$(FIFO_RESET_DIR)/$${test}_seed$$seed.log; \
	        timeout $(FIFO_RESET_TIMEOUT_S) poppy sim $(KIT_CELL_MODELS) $(MACRO_MODELS) $$top_files $(SYNC_RANDOM_MODEL) --top hfu_tb \
	            $(FIFO_RESET_FLAGS) +test=$$test +seed=$$seed +sync_seed=$$seed +sync_skew_ps=$(SYNC_SKEW_PS) +sync_random > $$log 2>&1; \
	        status=$$?; \
	        runs=$$((runs + 1)); \
	        if [ $$status -ne 0 ] || [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" ]; then \
	            grep -m 5 'BENCH FAIL' $$log; \
	            echo "fifo-reset: $$test seed $$seed FAIL (exit $$status), log $$log"; failed=$$((failed + 1)); \
	        else \
	            echo "fifo-reset: $$test seed $$seed $$(grep 'checks,' $$log | tail -1 | sed 's/^.*: //')"; \
	        fi; \
	    done; \
	done; \
	if [ $$failed -eq 0 ]; then \
	    echo "fifo-reset: PASS, $$runs runs"; \
	else \
	    echo "fifo-reset: FAIL, $$failed of $$runs runs failed"; \
	    exit 1; \
	fi

# One run of the top-level bench, compiled and started in one step, for development
# The sign-off command builds the bench in Verilator, which takes minutes; this takes seconds.
BENCH_ARGS ?= +test=workload
BENCH_RUN_DIR ?= build/bench_run
SYNC_MODEL ?= rtl/hfu_sync.sv

.PHONY: bench-run
bench-run:
	@$(MAKE) --no-print-directory $(KIT_CELL_MODELS)
	@set -uo pipefail; \
	mkdir -p $(BENCH_RUN_DIR); \
	top_files="$$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(f for f in d['files'] + d['bench']['files'] if f != 'rtl/hfu_sync.sv'))")"; \
	log=$(BENCH_RUN_DIR)/$$(echo '$(BENCH_ARGS)' | tr -c 'A-Za-z0-9=_\n' '_').log; \
	timeout $(FIFO_RESET_TIMEOUT_S) poppy sim $(KIT_CELL_MODELS) $(MACRO_MODELS) $$top_files $(SYNC_MODEL) --top hfu_tb \
	    $(FIFO_RESET_FLAGS) $(BENCH_ARGS) 2>&1 | grep -v 'warning' | tee $$log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "bench-run: PASS ($(BENCH_ARGS)), log $$log"; \
	else \
	    echo "bench-run: FAIL ($(BENCH_ARGS), exit $$status), log $$log"; \
	    exit 1; \
	fi
