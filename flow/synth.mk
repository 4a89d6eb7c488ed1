# technology set-up, synthesis and equivalence

KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equiv
KIT_SOURCE ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

FUNC_SDC := constraints/blm_func.sdc
SYNTH_INPUTS := $(KIT_DIR)/manifest.sha256 $(SYNTH_SCRIPT) $(DESIGN_FILE_RTL) $(FUNC_SDC) \
	flow/cells/check.py

.PHONY: kit synth equiv-synth early-synth FORCE

# the set-up runs every time, and rewrites only files whose content changed
kit: $(KIT_DIR)/manifest.sha256

$(KIT_DIR)/manifest.sha256: FORCE
	python3 flow/kit/setup.py $(KIT_SOURCE) $(KIT_DIR)

FORCE:

# synthesis at the SS corner, as the RTL stands
synth: $(SYNTH_DIR)/blm.v

$(SYNTH_DIR)/blm.v: $(SYNTH_INPUTS) $(RTL_FILES)
	rm -rf $(SYNTH_DIR)/stages && mkdir -p $(SYNTH_DIR)
	SYNTH_DEFINES="$(RTL_DEFINES)" $(SYNTH_RUN) $(KIT_DIR)/kit.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 flow/cells/check.py $@ $(KIT_DIR) $(SYNTH_DIR)/cells.tsv $(DESIGN_FILE_RTL) || { rm -f $@; exit 1; }

# equivalence of the synthesized netlist with the RTL; only exit 0 passes
equiv-synth: $(SYNTH_DIR)/blm.v
	$(EQUIV_PREPARE) $(EQUIV_DIR)/synth $< $(SYNTH_DIR)/stages $(KIT_DIR)/kit.mk $(RTL_FILES)
	cd $$(realpath $(EQUIV_DIR)/synth) && $(EQUIV_RUN) job.yaml

# constraints against the synthesized netlist, both modes
early-synth: $(SYNTH_DIR)/blm.v
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SYNTH_DIR)/early
