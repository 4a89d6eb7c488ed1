# the project's own checks of a netlist and its database, beside sign-off

THREADS ?= 4
BUILD ?= build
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
CHECKS_BUILD := $(BUILD)/checks

# the simulator runs on one thread and builds on THREADS

# cell models for gate-level simulation
CELL_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SEQUENTIAL_LIBS = $(wildcard $(CHECK_KIT)/lib/asap7sc7p5t_SEQ_*_TT_*.lib)
CELL_MODELS := $(CHECKS_BUILD)/cells/asap7_cells.v
CLOCK_GATE_MODEL := tb/cells/ICGx2_ASAP7_75t_L.sv
MACRO_MODELS := models/fakeregfile_128x64.sv models/fakeram_256x128.sv

.PHONY: checks check-scan check-vt check-hold-area check-idle-power

# every check runs, and the target fails if any of them does
checks:
	@status=0; for check in check-scan check-vt check-hold-area check-idle-power; do \
	  echo "== $$check"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; exit $$status

$(CELL_MODELS): scripts/scan_shift/cell_models.py $(CLOCK_GATE_MODEL) $(SEQUENTIAL_LIBS)
	python3 scripts/scan_shift/cell_models.py $(CELL_VERILOG) $@ $(SEQUENTIAL_LIBS) --skip $(CLOCK_GATE_MODEL)

check-scan: $(CELL_MODELS)
	python3 scripts/scan_shift/check_scan.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --bench scripts/scan_shift/scan_tb.sv --models $(CELL_MODELS) $(CLOCK_GATE_MODEL) $(MACRO_MODELS) \
	  --simulator "$(SIM_RUN) $(SIM_OPTIONS)" --build $(CHECKS_BUILD)/scan

check-vt:
	python3 scripts/check_vt.py $(CHECK_NETLIST) --kit $(CHECK_KIT)

check-hold-area:
	python3 scripts/check_hold_area.py $(CHECK_DATABASE) --kit $(CHECK_KIT)

check-idle-power: $(CELL_MODELS)
	python3 scripts/idle_power/check_idle_power.py --netlist $(CHECK_NETLIST) --database $(CHECK_DATABASE) \
	  --spef "$(CHECK_SPEF)" --sdc $(CHECK_SDC) --kit-tcl $(CHECK_KIT)/kit.tcl \
	  --sources rtl/blm_pkg.sv $(CELL_MODELS) $(CLOCK_GATE_MODEL) $(MACRO_MODELS) tb/blm_tb.sv \
	  --wrapper scripts/idle_power/power_tb.sv --power-tcl scripts/idle_power/power.tcl \
	  --simulator "$(SIM_RUN) $(SIM_OPTIONS)" --traced-simulator "$(SIM_RUN) $(SIM_OPTIONS) $(SIM_TWO_STATE)" \
	  --threads $(THREADS) --build $(CHECKS_BUILD)/idle_power
