# the block's timing view against flat timing of its ports, per interface, at SS and FF

ABSTRACT_VIEWS ?= $(BUILD)/views
ABSTRACT_KIT ?= $(BUILD)/kit/kit.tcl
ABSTRACT_CORNERS ?= ss ff
ABSTRACT_TIMER ?= $(LAYOUT_TOOL)
ABSTRACT_BUILD = $(BUILD)/checks/abstract
ABSTRACT_CHECK = python3 scripts/abstract/check_abstract.py
ABSTRACT_INPUTS = $(ABSTRACT_KIT) $(ABSTRACT_VIEWS)/blm.v $(ABSTRACT_VIEWS)/timing_views.sdc \
  $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_VIEWS)/blm_$(corner).lib $(ABSTRACT_VIEWS)/blm_$(corner).spef)
ABSTRACT_COMPARE = $(foreach corner,$(ABSTRACT_CORNERS),--flat $(corner)=$(ABSTRACT_BUILD)/flat_$(corner).txt)

# the pin whose arcs the negative run removes from the SS view
ABSTRACT_BAD_PIN ?= axi_arready

.PHONY: check-abstract check-abstract-flat check-abstract-negative

# The views are read as they are and never remade from here, so a missing one fails the check.
# The flat runs are repeated every time, because they take seconds.
check-abstract: check-abstract-flat
	$(ABSTRACT_CHECK) compare $(ABSTRACT_COMPARE) \
	  $(foreach corner,$(ABSTRACT_CORNERS),--lib $(corner)=$(ABSTRACT_VIEWS)/blm_$(corner).lib) \
	  --report $(ABSTRACT_BUILD)/abstract.txt --table $(ABSTRACT_BUILD)/abstract.rst
	$(ABSTRACT_NEGATIVE)
	$(if $(ABSTRACT_LEF_BASE),$(ABSTRACT_LEF_COMPARE))

# a metal-only revision keeps the abstract of its base release: the LEF must equal it, and a copy
# with one pin moved must not
ABSTRACT_LEF_BASE ?=
define ABSTRACT_LEF_COMPARE
@mkdir -p $(ABSTRACT_BUILD)/negative
awk '/^ *PIN / { pin = 1 } pin && /RECT/ && !done { $$2 = $$2 + 0.001; done = 1 } { print }' \
  $(ABSTRACT_VIEWS)/blm.lef > $(ABSTRACT_BUILD)/negative/blm.lef
@if $(ABSTRACT_CHECK) lef --lef $(ABSTRACT_BUILD)/negative/blm.lef --base $(ABSTRACT_LEF_BASE) \
  > $(ABSTRACT_BUILD)/negative/moved_pin.log 2>&1; then \
  echo "check-abstract: a LEF with one pin moved passed against the base"; exit 1; fi
grep -F "differs" $(ABSTRACT_BUILD)/negative/moved_pin.log
$(ABSTRACT_CHECK) lef --lef $(ABSTRACT_VIEWS)/blm.lef --base $(ABSTRACT_LEF_BASE)
endef

check-abstract-flat:
	@test -n "$(strip $(ABSTRACT_TIMER))" || { echo "check-abstract: no timer, include flow/layout.mk or set ABSTRACT_TIMER"; exit 1; }
	@for file in $(ABSTRACT_INPUTS); do test -f $$file || { echo "check-abstract: missing $$file"; exit 1; }; done
	@mkdir -p $(ABSTRACT_BUILD)
	@for corner in $(ABSTRACT_CORNERS); do \
	  echo "check-abstract: flat timing at $$corner"; \
	  rm -f $(ABSTRACT_BUILD)/flat_$$corner.txt; \
	  ABSTRACT_KIT=$(abspath $(ABSTRACT_KIT)) ABSTRACT_CORNER=$$corner ABSTRACT_NETLIST=$(abspath $(ABSTRACT_VIEWS)/blm.v) \
	  ABSTRACT_SPEF=$(abspath $(ABSTRACT_VIEWS)/blm_$$corner.spef) ABSTRACT_SDC=$(abspath $(ABSTRACT_VIEWS)/timing_views.sdc) \
	  ABSTRACT_OUT=$(abspath $(ABSTRACT_BUILD))/flat_$$corner.txt \
	  $(ABSTRACT_TIMER) scripts/abstract/flat_ports.tcl > $(ABSTRACT_BUILD)/flat_$$corner.log 2>&1 \
	  || { tail -20 $(ABSTRACT_BUILD)/flat_$$corner.log; echo "check-abstract: the flat run at $$corner failed"; exit 1; }; \
	done

# Negative runs on the SS flat report: the SS view without the arcs of one pin, and the flat report
# with one line cut short. Each must fail and name its cause, or the target fails.
define ABSTRACT_NEGATIVE
@mkdir -p $(ABSTRACT_BUILD)/negative
$(ABSTRACT_CHECK) strip --lib $(ABSTRACT_VIEWS)/blm_ss.lib --pin $(ABSTRACT_BAD_PIN) --out $(ABSTRACT_BUILD)/negative/blm_ss.lib
@if $(ABSTRACT_CHECK) compare --flat ss=$(ABSTRACT_BUILD)/flat_ss.txt --lib ss=$(ABSTRACT_BUILD)/negative/blm_ss.lib \
  --report $(ABSTRACT_BUILD)/negative/missing_arcs.txt --table $(ABSTRACT_BUILD)/negative/missing_arcs.rst \
  > $(ABSTRACT_BUILD)/negative/missing_arcs.log 2>&1; then \
  echo "check-abstract: the view without the arcs of $(ABSTRACT_BAD_PIN) passed"; exit 1; fi
grep -F "$(ABSTRACT_BAD_PIN) has a flat setup path to clk_core but no setup_rising arc" $(ABSTRACT_BUILD)/negative/missing_arcs.log
awk 'NR == 20 { $$NF = "" } { print }' $(ABSTRACT_BUILD)/flat_ss.txt > $(ABSTRACT_BUILD)/negative/flat_ss.txt
@if $(ABSTRACT_CHECK) compare --flat ss=$(ABSTRACT_BUILD)/negative/flat_ss.txt --lib ss=$(ABSTRACT_VIEWS)/blm_ss.lib \
  --report $(ABSTRACT_BUILD)/negative/cut_line.txt --table $(ABSTRACT_BUILD)/negative/cut_line.rst \
  > $(ABSTRACT_BUILD)/negative/cut_line.log 2>&1; then \
  echo "check-abstract: the flat report with a line cut short passed"; exit 1; fi
grep -F "flat_ss.txt:20: cannot parse" $(ABSTRACT_BUILD)/negative/cut_line.log
@echo "check-abstract: both negative runs failed, as they must"
endef

# the negative runs alone, on the flat reports of the last check-abstract
check-abstract-negative:
	@test -f $(ABSTRACT_BUILD)/flat_ss.txt || { echo "check-abstract: run check-abstract first"; exit 1; }
	$(ABSTRACT_NEGATIVE)
