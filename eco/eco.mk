# release 1.3: the metal-only revision on 1.2's finished layout, its views and its synthesis

REV2_LAYOUT := $(REV2_DIR)/layout
REV2_VIEWS := $(REV2_DIR)/views
REV2_SYNTH := $(REV2_DIR)/synth
ECO_RUN = ECO_DIR=$(abspath $(REV2_LAYOUT)) ECO_START=$(abspath $(LAYOUT)/final.odb) \
  ECO_SPARES=$(abspath eco/spares.csv) $(LAYOUT_TOOL)

.PHONY: eco eco-start eco-report rev2-synth rev2-views

eco: $(REV2_LAYOUT)/final.odb $(REV2_LAYOUT)/final.gds
rev2-synth: $(REV2_SYNTH)/blm.v

# 1.2's finished DEF must be the one that run r16 recorded; a copy with one coordinate changed
# must fail the same comparison
define start_compare
test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$$(cut -d' ' -f1 eco/start.sha256)"
endef

eco-start: $(REV2_LAYOUT)/start.txt

$(REV2_LAYOUT)/start.txt: $(LAYOUT)/final.def eco/start.sha256
	@mkdir -p $(@D)
	@sed '0,/+ PLACED ( \([0-9]\)/s//+ PLACED ( 1\1/' $< > $(@D)/start_changed.def
	@if $(call start_compare,$(@D)/start_changed.def); then \
	  echo "eco-start: a changed DEF passed the comparison"; exit 1; fi
	@echo "eco-start: a DEF with one coordinate changed fails the comparison, as it must"
	@$(call start_compare,$<) || { echo "eco-start: $< is not release 1.2's finished DEF"; exit 1; }
	@rm -f $(@D)/start_changed.def
	sha256sum $< > $@
	@echo "eco-start: $< equals release 1.2's (run r16)"

# netlist edit on the spares, routing in a scratch session, splice, then the finished block
$(REV2_LAYOUT)/patched.def: $(REV2_LAYOUT)/start.txt $(LAYOUT)/final.odb eco/edit.tcl eco/spares.csv
	$(ECO_RUN) -log $(REV2_LAYOUT)/edit.log eco/edit.tcl

$(REV2_LAYOUT)/routed.def: $(REV2_LAYOUT)/patched.def eco/route.tcl
	$(ECO_RUN) -log $(REV2_LAYOUT)/route.log eco/route.tcl

$(REV2_LAYOUT)/spliced.def: $(REV2_LAYOUT)/routed.def eco/splice.py
	python3 eco/splice.py --patched $(REV2_LAYOUT)/patched.def --routed $< \
	  --nets $(REV2_LAYOUT)/eco_nets.txt --out $@ > $(REV2_LAYOUT)/splice.log \
	  || { cat $(REV2_LAYOUT)/splice.log; rm -f $@; exit 1; }

$(REV2_LAYOUT)/final.odb: $(REV2_LAYOUT)/spliced.def eco/finish.tcl $(STAGE_SETTINGS)
	$(ECO_RUN) -log $(REV2_LAYOUT)/final.log eco/finish.tcl

$(REV2_LAYOUT)/final.def $(REV2_LAYOUT)/final.v $(REV2_LAYOUT)/final.spef: $(REV2_LAYOUT)/final.odb ;

$(REV2_LAYOUT)/final.gds: $(REV2_LAYOUT)/final.def flow/gds.py
	python3 flow/gds.py --def $< --kit $(KIT_TCL) --platform $(PLATFORM_DIR) --out $@ \
	  > $(REV2_LAYOUT)/gds.log 2>&1 || { tail -20 $(REV2_LAYOUT)/gds.log; rm -f $@; exit 1; }

# the patched RTL, synthesised as the frozen RTL is
$(REV2_SYNTH)/blm.v: $(SYNTH_INPUTS) $(REV2_DESIGN)
	rm -rf $(REV2_SYNTH)/stages && mkdir -p $(REV2_SYNTH)
	$(SYNTH_RUN) $(KIT_DIR)/kit.tcl $(REV2_SYNTH) $(FUNC_SDC) $(REV2_RTL) > $(REV2_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(REV2_SYNTH)/synth.log; exit 1; }
	python3 flow/cells/check.py $@ $(KIT_DIR) $(REV2_SYNTH)/cells.tsv || { rm -f $@; exit 1; }

# hand-off views of the revision, each corner in a session of its own as for 1.2
REV2_VIEW_FILES := $(REV2_VIEWS)/blm.gds $(REV2_VIEWS)/blm.lef $(REV2_VIEWS)/blm.v $(REV2_VIEWS)/blm_func.sdc \
  $(REV2_VIEWS)/blm_shift.sdc $(REV2_VIEWS)/timing_views.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(REV2_VIEWS)/blm_$(corner).lib $(REV2_VIEWS)/blm_$(corner).spef)
REV2_VIEW_RUN = LAYOUT_DIR=$(abspath $(REV2_LAYOUT)) VIEWS_DIR=$(abspath $(REV2_VIEWS)) $(LAYOUT_TOOL)

rev2-views: $(REV2_VIEW_FILES)

$(REV2_VIEWS)/blm.gds: $(REV2_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(REV2_VIEWS)/blm.lef $(REV2_VIEWS)/blm.v &: $(REV2_LAYOUT)/final.odb flow/views.tcl
	@mkdir -p $(@D)
	VIEW=abstract $(REV2_VIEW_RUN) -log $(REV2_VIEWS)/abstract.log flow/views.tcl

$(REV2_VIEWS)/blm_func.sdc $(REV2_VIEWS)/blm_shift.sdc: $(REV2_VIEWS)/blm_%.sdc: constraints/blm_%.sdc $(REV2_LAYOUT)/final.odb flow/views.tcl
	@mkdir -p $(@D)
	VIEW=$* MODE_SDC=$(abspath $<) $(REV2_VIEW_RUN) -log $(REV2_VIEWS)/$*.log flow/views.tcl

$(REV2_VIEWS)/timing_views.sdc: $(VIEWS)/timing_views.sdc
	@mkdir -p $(@D)
	cp $< $@

$(REV2_VIEWS)/blm_%.lib $(REV2_VIEWS)/blm_%.spef: $(REV2_LAYOUT)/final.odb flow/views.tcl $(REV2_VIEWS)/timing_views.sdc
	VIEW=$* VIEW_SDC=$(abspath $(REV2_VIEWS)/timing_views.sdc) $(REV2_VIEW_RUN) -log $(REV2_VIEWS)/$*.log flow/views.tcl

# record of the change: spares, new wiring by layer, and the GDS layers that differ from 1.2's
eco-report: $(REV2_LAYOUT)/final.gds $(LAYOUT)/final.gds eco/report.py
	python3 eco/report.py --spares eco/spares.csv --nets $(REV2_LAYOUT)/eco_nets.txt \
	  --routed $(REV2_LAYOUT)/routed.def --final $(REV2_LAYOUT)/final.def \
	  --base-gds $(LAYOUT)/final.gds --gds $(REV2_LAYOUT)/final.gds | tee $(REV2_LAYOUT)/eco_report.txt; \
	exit $${PIPESTATUS[0]}
