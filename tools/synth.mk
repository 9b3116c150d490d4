# Synthesis with gatesyn

SYNTH_DIR ?= build/synth
TRACKER_DEPTH ?=
SYNTH_THREADS ?= 4
SYNTH_SDC ?= constraints/hfu_func.sdc

# SS libraries: LVT first, since the first sets the units, then SLVT logic
# where it pays, then the macros. Flops and clock gates stay LVT.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/fakeram7_64x256.lib \
	$(ASAP7_LIB_DIR)/fakeregfile_64x64.lib \
	$(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

.PHONY: synth
synth: $(SYNTH_DIR)/hfu.v

# Rebuild when the depth changes
$(SYNTH_DIR)/depth: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo "$(TRACKER_DEPTH)" | cmp -s - $@ || echo "$(TRACKER_DEPTH)" > $@

$(SYNTH_DIR)/hfu.v: tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) $(SYNTH_DIR)/depth
	@echo "synth: $(SYNTH_DIR)"
	sha256sum $(RTL_FILES) > $(SYNTH_DIR)/rtl.sha256.new
	set -o pipefail; SYNTH_LIBS="$(SYNTH_LIBS)" \
	    gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) "$(TRACKER_DEPTH)" $(SYNTH_THREADS) $(RTL_FILES) \
	    2>&1 | tee $(SYNTH_DIR)/synth.log
	mv $(SYNTH_DIR)/rtl.sha256.new $(SYNTH_DIR)/rtl.sha256

.PHONY: FORCE
FORCE:
