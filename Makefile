# bin list merger: RTL to hand-off views
SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 4
BUILD := build
SIGNOFF_CONFIG := signoff/blm.toml

include tools/tools.mk
include tools/sim.mk
include flow/synth.mk
include flow/layout.mk
include flow/finish.mk
include flow/rc/rc.mk
include scripts/checks.mk
include scripts/abstract/abstract.mk
include scripts/mutants/revision2.mk
include scripts/gates/gates.mk
include scripts/power/power.mk

.PHONY: help check-setup ci-signoff equiv-place early ci signoff picture

help:
	@echo "set-up:    check-setup"
	@echo "test:      ci bench bench-sim xcheck"
	@echo "flow:      synth equiv-synth floorplan place cts route final gds views flow-ci equiv-place"
	@echo "sign-off:  early early-ci signoff"
	@echo "mutants:   revision2-mutants (first_of_tile and the ID), check-gates gate-mutants (entry clock gates)"
	@echo "checks:    checks check-scan check-vt check-hold-area check-idle-power check-merge-latency"
	@echo "           check-spares check-spares-placed check-floorplan check-floorplan-final check-abstract"
	@echo "           rc-fit rc-check rc-table"
	@echo "reports:   report-paths rc-trace power-run power-table load-rates"
	@echo "pictures:  picture"

# every tool and file that the targets use, besides the team's own tools
FLOW_HOME ?= /opt/orfs/flow
check-setup: check-tools
	@status=0; for tool in signoff openroad klayout verilator python3 bc make; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; status=1; }; done; \
	python3 -c 'import numpy' 2> /dev/null || { echo "python3 has no numpy"; status=1; }; \
	test -d $(FLOW_HOME)/platforms/asap7 || { echo "no ASAP7 platform in $(FLOW_HOME)/platforms"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "check-setup: every tool and the ASAP7 platform found"; fi; exit $$status

# sign-off checks that need only the sources
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci

# constraints and taps on the placed block
early: $(BUILD)/layout/place_detailed.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early

early-ci: $(BUILD)/layout/place_global.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early

# equivalence of the last netlist of the CI flow (scan stitched, placed) with the RTL
equiv-place: $(BUILD)/layout/place_global.odb
	$(EQUIV_PREPARE) $(BUILD)/equiv/place $(BUILD)/layout/place_global.v $(BUILD)/synth/stages \
	  $(BUILD)/kit/kit.mk $(RTL_FILES)
	cd $$(realpath $(BUILD)/equiv/place) && $(EQUIV_RUN) job.yaml

# the README's picture of the finished layout
# the DEF is checked in the recipe rather than named as a prerequisite, so that drawing a
# finished run never restarts the flow on newer sources
picture: flow/picture.tcl
	@test -f $(BUILD)/layout/final.def || { echo "picture: no $(BUILD)/layout/final.def, make final first"; exit 1; }
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(abspath doc/images/layout.png) \
	  openroad -gui -exit -no_splash -no_settings -threads $(THREADS) -log $(BUILD)/layout/picture.log flow/picture.tcl

# every CI step, counted; a step that fails does not stop the others
CI_STEPS := ci-signoff check-merge-latency flow-ci equiv-place early-ci check-floorplan check-spares-placed revision2-mutants gate-mutants
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
