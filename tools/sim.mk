# simulation: the testbench in Verilator and in Poppy, and the reset X check

THREADS ?= 4
TB_BUILD := $(BUILD)/tb

# RTL_FILES, SIM_DEFINES and BENCH_FILES come from the design (designs/designs.mk); units that
# the design file does not list yet are found in rtl/ by module name
MACRO_MODELS := models/fakeregfile_128x64.sv models/fakeram_256x128.sv
CELL_MODELS := tb/cells/ICGx2_ASAP7_75t_L.sv
SIM_FILES := $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS)

# every bench run, as sign-off runs them
BENCH_RUNS := \
  +test=workload \
  +test=latency \
  +test=backpressure \
  +test=config \
  +test=errors \
  +test=reset_core \
  +test=reset_ring \
  +test=reset_min \
  +test=sweep+reset=core \
  +test=sweep+reset=ring \
  +test=sweep+reset=both \
  +test=cache
PERIOD_ARG := +period_ns=1.176
POPPY_SEED ?= 1

VERILATOR_BIN := $(TB_BUILD)/verilator/Vblm_tb

.PHONY: bench bench-sim xcheck bench-build

$(VERILATOR_BIN): $(SIM_FILES) $(BENCH_FILES)
	@mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint \
	  -Wno-style --timescale 1ns/1ps $(SIM_DEFINES) -y rtl --top-module blm_tb -Mdir $(TB_BUILD)/verilator \
	  -o Vblm_tb $(SIM_FILES) $(BENCH_FILES) > $(TB_BUILD)/verilator.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/verilator.log; exit 1; }

bench-build: $(VERILATOR_BIN)

# one log a run; the target fails unless every run ends in BENCH PASS (the simulator's own
# closing lines start with a dash and are skipped)
bench: bench-build | bench-copy
	@mkdir -p $(TB_BUILD)/runs
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | sed 's/+/ +/g'); name=$$(echo $$run | sed 's/^+//; s/+/,/g; s/=/_/g'); \
	  start=$$(date +%s.%N); \
	  $(abspath $(VERILATOR_BIN)) $$args $(PERIOD_ARG) > $(TB_BUILD)/runs/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(TB_BUILD)/runs/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(TB_BUILD)/runs/$$name.log; then \
	    verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-28s %s %6.2f s  %s\n' "$$name" $$verdict $$(echo "$$end - $$start" | bc) \
	    "$$(grep -m1 'BENCH FAIL' $(TB_BUILD)/runs/$$name.log | cut -c1-110)"; \
	done; exit $$status

bench-sim: | bench-copy
	@mkdir -p $(TB_BUILD)/poppy
	@printf '%s\n' $(SIM_FILES) $(BENCH_FILES) > $(TB_BUILD)/poppy/files.f
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | sed 's/+/ +/g'); name=$$(echo $$run | sed 's/^+//; s/+/,/g; s/=/_/g'); \
	  poppy sim -f $(TB_BUILD)/poppy/files.f -y rtl +libext+.sv --top blm_tb --timescale 1ns/1ps $(SIM_DEFINES) --threads 1 \
	    --build-threads $(THREADS) --seed $(POPPY_SEED) $$args $(PERIOD_ARG) \
	    > $(TB_BUILD)/poppy/$$name.log 2>&1; \
	  last=$$(grep -v '^- ' $(TB_BUILD)/poppy/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(TB_BUILD)/poppy/$$name.log; then \
	    verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-28s %s  %s\n' "$$name" $$verdict \
	    "$$(grep -m1 'BENCH FAIL' $(TB_BUILD)/poppy/$$name.log | cut -c1-110)"; \
	done; exit $$status

# four-state start, then a check that no control output is X after reset
XCHECK_SEEDS ?= 1 2 3
XCHECK_FILES ?= $(SIM_FILES)

xcheck:
	@mkdir -p $(TB_BUILD)/xcheck
	@printf '%s\n' $(XCHECK_FILES) tb/blm_x_tb.sv > $(TB_BUILD)/xcheck/files.f
	@status=0; \
	poppy sim -f $(TB_BUILD)/xcheck/files.f -y rtl +libext+.sv --top blm_x_tb --timescale 1ns/1ps $(SIM_DEFINES) --threads 1 \
	  --build-threads $(THREADS) --seed 1 > $(TB_BUILD)/xcheck/four_state.log 2>&1 || status=1; \
	tail -1 $(TB_BUILD)/xcheck/four_state.log | grep -qx 'XCHECK PASS' || status=1; \
	echo "four-state start: $$(grep -m1 -o 'XCHECK [A-Z]*' $(TB_BUILD)/xcheck/four_state.log)"; \
	for seed in $(XCHECK_SEEDS); do \
	  poppy sim -f $(TB_BUILD)/xcheck/files.f -y rtl +libext+.sv --top blm_x_tb --timescale 1ns/1ps $(SIM_DEFINES) --threads 1 \
	    --build-threads $(THREADS) --seed $$seed --two-state=random:$$seed \
	    --two-state-module blm > $(TB_BUILD)/xcheck/random_$$seed.log 2>&1 || status=1; \
	  tail -1 $(TB_BUILD)/xcheck/random_$$seed.log | grep -qx 'XCHECK PASS' || status=1; \
	  echo "random start $$seed: $$(grep -m1 -o 'XCHECK [A-Z]*' $(TB_BUILD)/xcheck/random_$$seed.log)"; \
	done; exit $$status
