# bin list merger: RTL to hand-off views
SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 4

# DESIGN=blm (default) or blm_t32 selects the design, its build folder and its configurations
include designs/designs.mk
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
include scripts/ci/ci.mk

.PHONY: help check-setup ci-signoff ci-signoff-850 equiv-place early early-ci signoff picture

help:
	@echo "DESIGN=blm (default, 16 tags) or DESIGN=blm_t32 (32 tags) selects the design for every target"
	@echo ""
	@echo "set-up"
	@echo "  check-setup            every tool, NumPy and the ASAP7 platform"
	@echo "  check-tools            the team's own tools alone (tools/)"
	@echo ""
	@echo "tests"
	@echo "  ci                     every CI step, counted (steps marked ci below)"
	@echo "  ci-signoff             sign-off's lock, design, bench, coverage and mutants (ci)"
	@echo "  bench                  every bench run in Verilator"
	@echo "  bench-sim              every bench run in the four-state simulator"
	@echo "  xcheck                 no control output unknown after reset (ci, signoff)"
	@echo "  check-merge-latency    merge latency of each level, and a slower copy that must fail (ci)"
	@echo "  check-gates            each entry clock gate against its specification"
	@echo "  gate-mutants           check-gates, then mutants of the gate enables (signoff)"
	@echo "  revision2-mutants      mutants of first_of_tile and the ID (signoff)"
	@echo ""
	@echo "flow"
	@echo "  synth                  synthesis at SS"
	@echo "  equiv-synth            synthesized netlist against the RTL"
	@echo "  floorplan              outline, macros, taps, pins and grid"
	@echo "  flow-ci                the flow through global placement (ci)"
	@echo "  equiv-place            globally placed netlist against the RTL (ci)"
	@echo "  place                  detailed placement, spares and its picture"
	@echo "  cts                    clock tree"
	@echo "  route                  global and detailed routing"
	@echo "  final                  repair of the routed block and finishing"
	@echo "  gds                    GDS of the finished block"
	@echo "  views                  hand-off views in the build folder's views/"
	@echo "  picture                the layout picture in doc/images from the finished layout"
	@echo ""
	@echo "sign-off"
	@echo "  signoff                clean build, whole sign-off and every project check"
	@echo "  early-synth            constraints on the synthesized netlist"
	@echo "  early-ci               constraints and taps on the globally placed block (ci)"
	@echo "  early                  constraints and taps on the placed block"
	@echo "  power-run              sign-off's power check alone, at GRADE=1000 or 850"
	@echo ""
	@echo "project checks"
	@echo "  checks                 scan, VT, hold area, idle power, merge latency, spares, insertion, margins"
	@echo "  check-scan             scan shift through every chain"
	@echo "  check-vt               SLVT share"
	@echo "  check-hold-area        hold-buffer share of the cell area"
	@echo "  check-idle-power       idle against full-load power at GRADE=1000 (default) or 850"
	@echo "  check-insertion        the flow's mean insertion against the published figures"
	@echo "  check-margins          every layout stage at or above its margin"
	@echo "  check-floorplan        floorplan and scan targets on the placed block (ci)"
	@echo "  check-floorplan-final  the same on the finished block"
	@echo "  check-spares           spare-cell groups of the finished block"
	@echo "  check-spares-placed    the same on the placed block (ci)"
	@echo "  check-abstract         timing views against flat timing of the ports"
	@echo ""
	@echo "layer RC (RC_DATABASE=routed .odb or .def)"
	@echo "  rc-fit                 fit of the layer RC table"
	@echo "  rc-check               layer RC table against extraction"
	@echo "  rc-table               the last fit as the flow's table"
	@echo "  rc-trace               paths to RC_TRACE_ENDPOINTS, extracted beside estimated"
	@echo ""
	@echo "reports"
	@echo "  report-paths           worst paths of the last sign-off run"
	@echo "  power-table            power by share, class, unit and register group"
	@echo "  load-rates             load rate of each register group at full load"

# every tool and file that the targets use, besides the team's own tools
FLOW_HOME ?= /opt/orfs/flow
check-setup: check-tools
	@status=0; for tool in signoff openroad klayout verilator python3 bc make; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; status=1; }; done; \
	python3 -c 'import numpy' 2> /dev/null || { echo "python3 has no numpy"; status=1; }; \
	test -d $(FLOW_HOME)/platforms/asap7 || { echo "no ASAP7 platform in $(FLOW_HOME)/platforms"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "check-setup: every tool and the ASAP7 platform found"; fi; exit $$status

# sign-off checks that need only the sources: both grades' design and bench, and coverage and
# mutants on the grade that the flow closes at
ci-signoff: | bench-copy
	signoff run $(SIGNOFF_CONFIG_1000) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci

ci-signoff-850: | bench-copy
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci-850

# constraints and taps on the placed block
early: $(BUILD)/layout/place_detailed.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early

early-ci: $(BUILD)/layout/place_global.def
	signoff run $(SIGNOFF_CONFIG_1000) --early $< -j $(THREADS) --out $(BUILD)/signoff/early-ci

# equivalence of the last netlist of the CI flow (scan stitched, placed) with the RTL
equiv-place: $(BUILD)/layout/place_global.odb
	$(EQUIV_PREPARE) $(BUILD)/equiv/place $(BUILD)/layout/place_global.v $(BUILD)/synth/stages \
	  $(BUILD)/kit/kit.mk $(RTL_FILES)
	cd $$(realpath $(BUILD)/equiv/place) && $(EQUIV_RUN) job.yaml

# the README's picture of the finished layout (PICTURE, one for each design)
# the DEF is checked in the recipe rather than named as a prerequisite, so that drawing a
# finished run never restarts the flow on newer sources
picture: flow/picture.tcl
	@test -f $(BUILD)/layout/final.def || { echo "picture: no $(BUILD)/layout/final.def, make final first"; exit 1; }
	@mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(abspath $(PICTURE)) \
	  openroad -gui -exit -no_splash -no_settings -threads $(THREADS) -log $(BUILD)/layout/picture.log flow/picture.tcl
