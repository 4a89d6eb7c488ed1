# technology set-up, synthesis and equivalence

KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equiv
KIT_SOURCE ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/blm_func.sdc
SYNTH_INPUTS := $(KIT_DIR)/manifest.sha256 $(SYNTH_SCRIPT) design.json $(FUNC_SDC) \
	flow/cells/check.py

.PHONY: kit synth synth-other-tags equiv-synth early-synth FORCE

# the set-up runs every time, and rewrites only files whose content changed
kit: $(KIT_DIR)/manifest.sha256

$(KIT_DIR)/manifest.sha256: FORCE
	python3 flow/kit/setup.py $(KIT_SOURCE) $(KIT_DIR)

FORCE:

# synthesis at the SS corner, as the RTL stands
synth: $(SYNTH_DIR)/blm.v

$(SYNTH_DIR)/blm.v: $(SYNTH_INPUTS) $(RTL_FILES)
	rm -rf $(SYNTH_DIR)/stages && mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(KIT_DIR)/kit.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 flow/cells/check.py $@ $(KIT_DIR) $(SYNTH_DIR)/cells.tsv || { rm -f $@; exit 1; }

# the same at the other end of the tag range, on a patched copy of the package
OTHER_TAGS ?= 32
OTHER_DIR := $(SYNTH_DIR)/tags$(OTHER_TAGS)
OTHER_PKG := $(OTHER_DIR)/rtl/blm_pkg.sv

synth-other-tags: $(OTHER_DIR)/blm.v

$(OTHER_PKG): rtl/blm_pkg.sv
	mkdir -p $(@D)
	sed 's/\(localparam int VCACHE_TAGS =\) [0-9]*;/\1 $(OTHER_TAGS);/' $< > $@
	grep -q 'localparam int VCACHE_TAGS = $(OTHER_TAGS);' $@

$(OTHER_DIR)/blm.v: $(SYNTH_INPUTS) $(RTL_FILES) $(OTHER_PKG)
	rm -rf $(OTHER_DIR)/stages
	$(SYNTH_RUN) $(KIT_DIR)/kit.tcl $(OTHER_DIR) $(FUNC_SDC) $(subst rtl/blm_pkg.sv,$(OTHER_PKG),$(RTL_FILES)) \
		> $(OTHER_DIR)/synth.log 2>&1 || { tail -20 $(OTHER_DIR)/synth.log; exit 1; }
	python3 flow/cells/check.py $@ $(KIT_DIR) $(OTHER_DIR)/cells.tsv || { rm -f $@; exit 1; }

# equivalence of the synthesized netlist with the RTL; only exit 0 passes
equiv-synth: $(SYNTH_DIR)/blm.v
	$(EQUIV_PREPARE) $(EQUIV_DIR)/synth $< $(SYNTH_DIR)/stages $(KIT_DIR)/kit.mk $(RTL_FILES)
	cd $$(realpath $(EQUIV_DIR)/synth) && $(EQUIV_RUN) job.yaml

# constraints against the synthesized netlist, both modes
early-synth: $(SYNTH_DIR)/blm.v
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SYNTH_DIR)/early
