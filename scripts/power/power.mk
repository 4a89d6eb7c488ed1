# sign-off's power at full load by share, cell class, unit and register group, and the load
# rate of each register group in the workload's full-load window, at the speed grade's period
# (GRADE and DESIGN_FILE, from scripts/checks.mk)
.PHONY: power-run power-table load-rates

POWER_BUILD := $(BUILD)/power/$(GRADE)
POWER_RUN ?= $(BUILD)/signoff/power_$(GRADE)
# NAME=RUN=NETLIST for each layout in the table; the last is broken down by unit and class
POWER_RUNS ?= this=$(POWER_RUN)=$(LAYOUT)/final.v

# the power check alone, in a folder of its own
power-run:
	signoff run $(GRADE_CONFIG) -D build=$(BUILD) --only power -j $(THREADS) --out $(POWER_RUN)

# every run in the table must have judged the design file's period
power-table:
	@mkdir -p $(POWER_BUILD)
	python3 scripts/power/power_table.py $(POWER_RUNS) --design-file $(DESIGN_FILE) --out $(POWER_BUILD)/table.tsv

# the RTL's workload run with a trace of the design, against the flops of the finished netlist
LOAD_BIN := $(POWER_BUILD)/trace/Vload_trace

$(LOAD_BIN): $(SIM_FILES) $(BENCH_FILES) scripts/power/load_trace.sv
	@mkdir -p $(POWER_BUILD)/trace
	verilator --binary --timing --trace -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint \
	  -Wno-style --timescale 1ns/1ps $(SIM_DEFINES) -y rtl --top-module load_trace -Mdir $(POWER_BUILD)/trace -o Vload_trace \
	  $(SIM_FILES) $(abspath $(BENCH_FILES)) scripts/power/load_trace.sv > $(POWER_BUILD)/trace/build.log 2>&1 \
	  || { tail -20 $(POWER_BUILD)/trace/build.log; exit 1; }

load-rates: $(LOAD_BIN) | bench-copy
	@test -f $(LAYOUT)/final.v || { echo "load-rates: no $(LAYOUT)/final.v"; exit 1; }
	period=$$(python3 scripts/core_period.py $(DESIGN_FILE)) || exit 1; \
	cd $(POWER_BUILD) && $(abspath $(LOAD_BIN)) +test=workload +period_ns=$$period > workload.log 2>&1
	python3 scripts/power/load_rates.py --trace $(POWER_BUILD)/load.vcd --log $(POWER_BUILD)/workload.log \
	  --netlist $(LAYOUT)/final.v --entries $(POWER_ENTRIES) --design-file $(DESIGN_FILE) \
	  --out $(POWER_BUILD)/load_rates.tsv
	@rm -f $(POWER_BUILD)/load.vcd
