# the project's own checks of a netlist and its database, beside sign-off

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
ifndef SIM_RUN
include tools/tools.mk
endif

CHECK_NETLIST ?= $(BUILD)/layout/final.v
CHECK_DATABASE ?= $(BUILD)/layout/final.def
CHECK_SPEF ?= $(BUILD)/layout/final.spef
CHECK_SDC ?= constraints/blm_func.sdc
CHECK_CHAINS ?= $(BUILD)/layout/scan_chains.txt
CHECK_KIT ?= $(BUILD)/kit
CHECK_PACKAGE ?= rtl/blm_pkg.sv
CHECK_BENCH ?= $(BENCH_FILES)
CHECKS_BUILD := $(BUILD)/checks

# speed grade: checks that depend on the period take it from the grade's design file
GRADE ?= 1000
GRADE_DESIGN_1000 := $(DESIGN_FILE_1000)
GRADE_DESIGN_850 := $(DESIGN_FILE_850)
GRADE_CONFIG_1000 := $(SIGNOFF_CONFIG_1000)
GRADE_CONFIG_850 := $(SIGNOFF_CONFIG)
DESIGN_FILE ?= $(GRADE_DESIGN_$(GRADE))
GRADE_CONFIG ?= $(GRADE_CONFIG_$(GRADE))
ifeq ($(DESIGN_FILE),)
$(error GRADE is 1000 or 850, not $(GRADE))
endif

# the simulator runs on one thread and builds on THREADS

# cell models for gate-level simulation
CELL_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SEQUENTIAL_LIBS = $(wildcard $(CHECK_KIT)/lib/asap7sc7p5t_SEQ_*_TT_*.lib)
CELL_MODELS := $(CHECKS_BUILD)/cells/asap7_cells.v
CLOCK_GATE_MODEL := tb/cells/ICGx2_ASAP7_75t_L.sv
MACRO_MODELS := models/fakeregfile_128x64.sv models/fakeram_256x128.sv

.PHONY: check-tags checks check-scan check-vt check-hold-area check-idle-power check-merge-latency \
  check-merge-latency-negative check-spares check-spares-placed check-insertion check-margins

# every check runs, and the target fails if any of them does
checks:
	@status=0; for check in check-scan check-vt check-hold-area check-idle-power \
	    check-merge-latency check-spares check-insertion check-margins; do \
	  echo "== $$check"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; exit $$status

$(CELL_MODELS): scripts/scan_shift/cell_models.py $(CLOCK_GATE_MODEL) $(SEQUENTIAL_LIBS)
	python3 scripts/scan_shift/cell_models.py $(CELL_VERILOG) $@ $(SEQUENTIAL_LIBS) --skip $(CLOCK_GATE_MODEL)

check-scan: $(CELL_MODELS)
	python3 scripts/scan_shift/check_scan.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --bench scripts/scan_shift/scan_tb.sv --models $(CELL_MODELS) $(CLOCK_GATE_MODEL) $(MACRO_MODELS) \
	  --simulator "$(SIM_RUN) $(SIM_OPTIONS)" --build $(CHECKS_BUILD)/scan

check-vt:
	python3 scripts/check_vt.py $(CHECK_NETLIST) --kit $(CHECK_KIT) --design-file $(DESIGN_FILE_RTL)

check-hold-area:
	python3 scripts/check_hold_area.py $(CHECK_DATABASE) --kit $(CHECK_KIT) --design-file $(DESIGN_FILE_RTL)

IDLE_BUILD ?= $(CHECKS_BUILD)/idle_power/$(basename $(notdir $(DESIGN_FILE)))

check-idle-power: $(CELL_MODELS) | bench-copy
	python3 scripts/idle_power/check_idle_power.py --netlist $(CHECK_NETLIST) --database $(CHECK_DATABASE) \
	  --spef "$(CHECK_SPEF)" --sdc $(CHECK_SDC) --design-file $(DESIGN_FILE) --kit-tcl $(CHECK_KIT)/kit.tcl \
	  --sources $(CHECK_PACKAGE) $(CELL_MODELS) $(CLOCK_GATE_MODEL) $(MACRO_MODELS) $(CHECK_BENCH) \
	  --wrapper scripts/idle_power/power_tb.sv --power-tcl scripts/idle_power/power.tcl \
	  --simulator "$(SIM_RUN) $(SIM_OPTIONS)" --traced-simulator "$(SIM_RUN) $(SIM_OPTIONS) $(SIM_TWO_STATE)" \
	  --threads $(THREADS) --build $(IDLE_BUILD)

# tag entries of the design's netlist, counted by their handle flip-flops
TAGS_NETLIST ?= $(BUILD)/layout/place_global.v

check-tags:
	python3 scripts/check_tags.py $(TAGS_NETLIST) --tags $(VCACHE_TAGS)

# mean insertion delay of clk_core in a flow log against the integration notes
INSERTION_LOG ?= $(BUILD)/layout/final.log
INSERTION_NOTES ?= doc/integration.rst

check-insertion:
	python3 scripts/check_insertion.py $(INSERTION_LOG) --notes $(INSERTION_NOTES)

# stage margins, from the margin line that each stage writes into its log
MARGINS_LAYOUT ?= $(BUILD)/layout
check-margins:
	python3 scripts/check_margins.py $(MARGINS_LAYOUT) --design $(DESIGN) --pending signoff/pending

# merge latency: the stream buffers and the merge tree in Verilator, one entry at a time
MERGE_BUILD := $(CHECKS_BUILD)/merge_latency
MERGE_SOURCES := rtl/blm_pkg.sv models/fakeregfile_128x64.sv rtl/blm_sram_list.sv \
  rtl/blm_stream_buffer.sv rtl/blm_merge_node.sv
MERGE_BENCH := tb/blm_merge_latency_tb.sv
MERGE_ADDED := $(MERGE_BUILD)/added_stages

define merge_latency_build
	@mkdir -p $(@D)
	verilator --binary --timing --assert -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint \
	  -Wno-style --timescale 1ns/1ps $(SIM_DEFINES) --top-module blm_merge_latency_tb -Mdir $(@D) -o Vbench \
	  $^ > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }
endef

$(MERGE_BUILD)/rtl/Vbench: $(MERGE_SOURCES) rtl/blm_merge_tree.sv $(MERGE_BENCH)
	$(merge_latency_build)

# the negative copy: three nodes behind the root take the path one cycle over the limit
$(MERGE_ADDED)/blm_merge_tree.sv: rtl/blm_merge_tree.sv scripts/merge_latency/added_stages.sed
	@mkdir -p $(@D)
	sed -f scripts/merge_latency/added_stages.sed $< > $@
	@for line in 'ADDED_STAGES = 3' '(stage_valid\[0\])' '(stage\[0\])' '(stage_pop\[0\])'; do \
	  grep -q "$$line" $@ || { echo "merge latency: the added stages do not apply to $<"; rm -f $@; exit 1; }; \
	done

$(MERGE_ADDED)/Vbench: $(MERGE_SOURCES) $(MERGE_ADDED)/blm_merge_tree.sv $(MERGE_BENCH)
	$(merge_latency_build)

# passes only when the RTL passes and the copy with added stages fails on the latency
check-merge-latency: $(MERGE_BUILD)/rtl/Vbench
	@timeout 60 $(abspath $<) > $(MERGE_BUILD)/rtl/run.log 2>&1; status=$$?; \
	grep -E '^(level|FIGURE|BENCH)' $(MERGE_BUILD)/rtl/run.log; \
	last=$$(grep -v '^- ' $(MERGE_BUILD)/rtl/run.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(MERGE_BUILD)/rtl/run.log \
	  && grep -q '^FIGURE merge_latency_cycles' $(MERGE_BUILD)/rtl/run.log; then \
	  echo "merge latency: RTL pass"; else echo "merge latency: RTL FAIL (exit $$status)"; status=1; fi; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-merge-latency-negative || status=1; \
	exit $$status

check-merge-latency-negative: $(MERGE_ADDED)/Vbench
	@timeout 60 $(abspath $<) > $(MERGE_ADDED)/run.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|BENCH)' $(MERGE_ADDED)/run.log | sed 's/^/added stages: /'; \
	if [ $$status -ne 0 ] && [ "$$(grep -c 'BENCH FAIL' $(MERGE_ADDED)/run.log)" -eq 1 ] \
	  && grep -q 'BENCH FAIL.*merge latency' $(MERGE_ADDED)/run.log; then \
	  echo "merge latency: added stages fail as required"; \
	else echo "merge latency: added stages did not fail on the latency (exit $$status)"; exit 1; fi

# spare cells: the layout must pass, and two faulty copies of it must fail on the item they break
SPARE_BUILD := $(CHECKS_BUILD)/spares
SPARE_USED ?=
SPARE_CHECK = python3 scripts/spares/check_spares.py --kit $(CHECK_KIT)/kit.tcl --chains $(CHECK_CHAINS) \
  $(if $(SPARE_USED),--used $(SPARE_USED))
# the used spare whose line the negative run takes off the list
SPARE_UNLISTED ?= $(if $(SPARE_USED),$(shell awk -F, 'NR == 2 { print $$1 }' $(SPARE_USED)))

define spare_check
	@test -f $(1) || { echo "check-spares: no $(1)"; exit 1; }
	@mkdir -p $(SPARE_BUILD)
	@status=0; $(SPARE_CHECK) --def $(1) || status=1; \
	python3 scripts/spares/break_def.py $(1) $(SPARE_BUILD)/group_removed.def --remove-group 0 \
	  && { $(SPARE_CHECK) --def $(SPARE_BUILD)/group_removed.def > $(SPARE_BUILD)/group_removed.log; \
	       test $$? -ne 0 && grep -q '^FAIL spare_groups' $(SPARE_BUILD)/group_removed.log; } \
	  && echo "check-spares: a group removed fails as required" \
	  || { echo "check-spares: a group removed did not fail on spare_groups"; status=1; }; \
	python3 scripts/spares/break_def.py $(1) $(SPARE_BUILD)/untied.def --untie spare_g000_nand2x1_0/A \
	  && { $(SPARE_CHECK) --def $(SPARE_BUILD)/untied.def > $(SPARE_BUILD)/untied.log; \
	       test $$? -ne 0 && grep -q '^FAIL spare_tied' $(SPARE_BUILD)/untied.log; } \
	  && echo "check-spares: an untied input fails as required" \
	  || { echo "check-spares: an untied input did not fail on spare_tied"; status=1; }; \
	if [ -n "$(SPARE_USED)" ]; then \
	  awk -F, '$$1 != "$(SPARE_UNLISTED)"' $(SPARE_USED) > $(SPARE_BUILD)/unlisted.csv; \
	  python3 scripts/spares/check_spares.py --kit $(CHECK_KIT)/kit.tcl --chains $(CHECK_CHAINS) \
	    --used $(SPARE_BUILD)/unlisted.csv --def $(1) > $(SPARE_BUILD)/unlisted.log; \
	  test $$? -ne 0 && grep -q '^FAIL spare_tied.*$(SPARE_UNLISTED)/' $(SPARE_BUILD)/unlisted.log \
	    && echo "check-spares: a used spare left off the list fails as required" \
	    || { echo "check-spares: a used spare left off the list did not fail on spare_tied"; status=1; }; \
	fi; \
	exit $$status
endef

check-spares:
	$(call spare_check,$(CHECK_DATABASE))

check-spares-placed: $(BUILD)/layout/place_detailed.odb
	$(call spare_check,$(BUILD)/layout/place_detailed.def)

# worst paths of a sign-off run by mode and corner, and the worst register-to-register paths of
# clk_core, timed again on that run's parasitics
PATHS_RUN ?= $(BUILD)/signoff/$(SIGNOFF_NAME_850)
PATHS_BUILD := $(CHECKS_BUILD)/paths

.PHONY: report-paths path-classes

report-paths:
	@test -f $(PATHS_RUN)/report.json -a -d $(PATHS_RUN)/parasitics || { echo "report-paths: no sign-off run in $(PATHS_RUN)"; exit 1; }
	@mkdir -p $(PATHS_BUILD)
	python3 scripts/paths/signoff_paths.py $(PATHS_RUN)/report.json > $(PATHS_BUILD)/paths.txt
	@for corner in SS FF; do \
	  KIT_TCL=$(abspath $(CHECK_KIT))/kit.tcl PATH_CORNER=$$corner PATH_NETLIST=$(CHECK_NETLIST) \
	  PATH_FUNC_SDC=constraints/blm_func.sdc PATH_SHIFT_SDC=constraints/blm_shift.sdc \
	  PATH_SPEF=$(PATHS_RUN)/parasitics/$$corner.spef \
	  $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(PATHS_BUILD)/$$corner.log scripts/paths/worst_paths.tcl \
	    > /dev/null 2>&1 || { echo "report-paths: the $$corner session failed, see $(PATHS_BUILD)/$$corner.log"; exit 1; }; \
	  grep 'reg2reg' $(PATHS_BUILD)/$$corner.log | sed 's/^PATH /PATH own_query /' >> $(PATHS_BUILD)/paths.txt \
	    || { echo "report-paths: no register-to-register path in $(PATHS_BUILD)/$$corner.log"; exit 1; }; \
	done
	@cat $(PATHS_BUILD)/paths.txt

# worst slack and failing endpoints by path class on a stage's database (place, final with its
# extracted parasitics, or another stage on its global routes), for setup and hold at SS and FF
CLASS_STAGE ?= place
CLASS_DATABASE ?= $(BUILD)/layout/$(if $(filter place,$(CLASS_STAGE)),place_detailed,$(if $(filter final,$(CLASS_STAGE)),final,route_global)).odb
CLASS_SLACK_PS ?= 150

path-classes:
	@test -f $(CLASS_DATABASE) || { echo "path-classes: no $(CLASS_DATABASE)"; exit 1; }
	@mkdir -p $(PATHS_BUILD)
	CLASS_STAGE=$(CLASS_STAGE) CLASS_DATABASE=$(abspath $(CLASS_DATABASE)) CLASS_SLACK_PS=$(CLASS_SLACK_PS) \
	  CLASS_REPORT=$(abspath $(PATHS_BUILD))/classes_$(CLASS_STAGE).tsv KIT_TCL=$(abspath $(CHECK_KIT))/kit.tcl \
	  $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(PATHS_BUILD)/classes_$(CLASS_STAGE).log \
	  scripts/paths/path_classes.tcl > /dev/null 2>&1 \
	  || { echo "path-classes: the session failed, see $(PATHS_BUILD)/classes_$(CLASS_STAGE).log"; exit 1; }
	@cat $(PATHS_BUILD)/classes_$(CLASS_STAGE).tsv
