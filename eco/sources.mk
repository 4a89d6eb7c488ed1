# revision 2: the frozen sources, patched, in a copy under the build folder

REV2_PATCH := eco/revision2.patch
REV2_DIR := $(BUILD)/rev2
REV2_SRC := $(REV2_DIR)/src
REV2_DESIGN := $(REV2_SRC)/design.json
REV2_FROZEN := design.json $(RTL_FILES) $(wildcard rtl/*.sv model/*.py tb/*.sv tb/cells/*.sv) \
  tests/make_cases.py $(wildcard tests/cases/*.case)

REV2_RTL := $(addprefix $(REV2_SRC)/,$(RTL_FILES))
REV2_SIM_FILES := $(REV2_RTL) $(MACRO_MODELS) $(addprefix $(REV2_SRC)/,$(wildcard tb/cells/*.sv))
REV2_BENCH := $(REV2_SRC)/tb/blm_tb.sv
REV2_TB := $(REV2_DIR)/tb
REV2_BIN := $(REV2_TB)/verilator/Vblm_tb
REV2_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: rev2-src rev2-bench rev2-bench-build rev2-mutants ci-rev2

rev2-src: $(REV2_DESIGN)

# design.json is written last, so that a copy cut short is made again; its paths lead into the
# copy, relative to the repository root as the build folder is
$(REV2_DESIGN): $(REV2_PATCH) $(REV2_FROZEN) eco/sources.mk
	rm -rf $(REV2_SRC) && mkdir -p $(REV2_SRC)
	cp -r rtl model tb tests $(REV2_SRC)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(REV2_SRC) \
	  -i $(abspath $(REV2_PATCH)) > $(REV2_DIR)/patch.log 2>&1 \
	  || { cat $(REV2_DIR)/patch.log; echo "rev2-src: $(REV2_PATCH) does not apply to the frozen sources"; exit 1; }
	python3 $(REV2_SRC)/tests/make_cases.py > $(REV2_DIR)/cases.log 2>&1 \
	  || { cat $(REV2_DIR)/cases.log; echo "rev2-src: the patched cases cannot be made"; exit 1; }
	python3 -c 'import json, sys; root = sys.argv[1]; design = json.load(open("design.json")); \
	  inside = lambda names: [root + "/" + name for name in names]; \
	  design["files"] = inside(design["files"]); design["inc"] = inside(design["inc"]); \
	  design["bench"]["files"] = inside(design["bench"]["files"]); \
	  design["bench"]["inc"] = inside(design["bench"]["inc"]); \
	  design["bench"]["data"] = inside(design["bench"]["data"]); \
	  design["model"] = root + "/" + design["model"]; \
	  json.dump(design, open(root + "/design.json", "w"), indent=2); print(file=open(root + "/design.json", "a"))' \
	  $(REV2_SRC)

# the bench as make bench builds it, on the copy
rev2-bench-build: $(REV2_BIN)

$(REV2_BIN): $(REV2_DESIGN) $(MACRO_MODELS)
	@mkdir -p $(REV2_TB)
	verilator --binary --timing -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint \
	  -Wno-style --timescale 1ns/1ps -y $(REV2_SRC)/rtl --top-module blm_tb -Mdir $(REV2_TB)/verilator \
	  -o Vblm_tb $(REV2_SIM_FILES) $(REV2_BENCH) > $(REV2_TB)/verilator.log 2>&1 \
	  || { tail -40 $(REV2_TB)/verilator.log; exit 1; }

# the runs of the patched design.json, from the repository root as sign-off runs them
REV2_RUNS = $$(python3 -c 'import json, sys; print(" ".join(entry.replace(" ", "") \
  for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(REV2_DESIGN))

rev2-bench: rev2-bench-build
	@mkdir -p $(REV2_TB)/runs
	@status=0; for run in $(REV2_RUNS); do \
	  args=$$(echo $$run | sed 's/+/ +/g'); name=$$(echo $$run | sed 's/^+//; s/+/,/g; s/=/_/g'); \
	  start=$$(date +%s.%N); \
	  $(REV2_BIN) $$args $(PERIOD_ARG) > $(REV2_TB)/runs/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(REV2_TB)/runs/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(REV2_TB)/runs/$$name.log; then \
	    verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-28s %s %6.2f s  %s\n' "$$name" $$verdict $$(echo "$$end - $$start" | bc) \
	    "$$(grep -m1 'BENCH FAIL' $(REV2_TB)/runs/$$name.log | cut -c1-110)"; \
	done; exit $$status

# mutants of the new logic, each a one-line edit of the patched RTL; \x27 stands for a quote
REV2_FLAG_MUTANTS := flag_reset_zero flag_reset_lost accept_valid_only accept_ready_only \
  accept_head_free load_inverted load_stuck_zero load_stuck_one load_from_source hold_lost \
  hold_set field_swapped
REV2_ID_MUTANTS := $(foreach bit,$(shell seq 0 31),id_bit$(bit))
REV2_MUTANTS := $(REV2_FLAG_MUTANTS) $(REV2_ID_MUTANTS)

REV2_ASSEMBLY := rtl/blm_primitive_assembly.sv
REV2_PACKAGE := rtl/blm_pkg.sv
REV2_FLAG_LOAD := head\.first_of_tile <= pop \? head\.end_of_tile : head\.first_of_tile;

REV2_EDIT_flag_reset_zero := s/first_of_tile <= 1\x27b1;/first_of_tile <= 1\x27b0;/
REV2_EDIT_flag_reset_lost := s/head\.first_of_tile <= 1\x27b1;/head.first_of_tile <= pop ? head.end_of_tile : head.first_of_tile;/
REV2_EDIT_accept_valid_only := s/$(REV2_FLAG_LOAD)/head.first_of_tile <= tri_valid ? head.end_of_tile : head.first_of_tile;/
REV2_EDIT_accept_ready_only := s/$(REV2_FLAG_LOAD)/head.first_of_tile <= tri_ready ? head.end_of_tile : head.first_of_tile;/
REV2_EDIT_accept_head_free := s/$(REV2_FLAG_LOAD)/head.first_of_tile <= head_free ? head.end_of_tile : head.first_of_tile;/
REV2_EDIT_load_inverted := s/$(REV2_FLAG_LOAD)/head.first_of_tile <= pop ? !head.end_of_tile : head.first_of_tile;/
REV2_EDIT_load_stuck_zero := s/$(REV2_FLAG_LOAD)/head.first_of_tile <= pop ? 1\x27b0 : head.first_of_tile;/
REV2_EDIT_load_stuck_one := s/$(REV2_FLAG_LOAD)/head.first_of_tile <= pop ? 1\x27b1 : head.first_of_tile;/
REV2_EDIT_load_from_source := s/$(REV2_FLAG_LOAD)/head.first_of_tile <= pop ? (stored != \x270 ? store[read_pointer].end_of_tile : bus.end_of_tile) : head.first_of_tile;/
REV2_EDIT_hold_lost := s/$(REV2_FLAG_LOAD)/head.first_of_tile <= pop ? head.end_of_tile : 1\x27b0;/
REV2_EDIT_hold_set := s/$(REV2_FLAG_LOAD)/head.first_of_tile <= pop ? head.end_of_tile : 1\x27b1;/
REV2_EDIT_field_swapped := s/logic \[13:0\] reserved;/logic first_of_tile;/ or s/logic first_of_tile;/logic [13:0] reserved;/

# an ID mutant inverts one bit of BLOCK_ID
rev2_edit = $(if $(filter id_bit%,$(1)),s/32\x27h424c_4d02;/32\x27h$$(printf %08x $$((0x424c4d02 ^ (1 << $(patsubst id_bit%,%,$(1))))));/,$(REV2_EDIT_$(1)))
rev2_file = $(if $(filter id_bit%,$(1)),$(REV2_PACKAGE),$(if $(filter field_swapped,$(1)),$(REV2_PACKAGE),$(REV2_ASSEMBLY)))

# four mutants at a time, two build threads each; the runs most likely to catch the new
# logic go first, and the first run that fails or times out ends a mutant
REV2_MUTANT_JOBS := 4
REV2_MUTANT_BUILD_JOBS := 2
REV2_MUTANT_SECONDS := 120
REV2_MUTANT_ORDER := +test=reset_core +test=backpressure +test=errors
REV2_MUTANT_DIR := $(REV2_DIR)/mutants

rev2-mutants: rev2-bench
	@rm -rf $(REV2_MUTANT_DIR) && mkdir -p $(REV2_MUTANT_DIR)
	@$(MAKE) -f $(REV2_MAKEFILE) --no-print-directory -j $(REV2_MUTANT_JOBS) \
	  $(addprefix $(REV2_MUTANT_DIR)/,$(addsuffix .verdict,$(REV2_MUTANTS)))
	@caught=0; missed=0; for mutant in $(REV2_MUTANTS); do \
	  verdict=$$(cat $(REV2_MUTANT_DIR)/$$mutant.verdict); \
	  printf '%-20s %s\n' $$mutant "$$verdict"; \
	  case "$$verdict" in caught*) caught=$$((caught + 1));; *) missed=$$((missed + 1));; esac; \
	done; \
	echo "rev2-mutants: $$caught caught, $$missed not caught"; test $$missed -eq 0

# a mutant whose edit changes nothing, or that does not build, is broken and counts as missed
$(REV2_MUTANT_DIR)/%.verdict:
	@dir=$(REV2_MUTANT_DIR)/$*; file=$(call rev2_file,$*); \
	mkdir -p $$dir && cp -r $(REV2_SRC)/rtl $$dir/; \
	perl -pe "$(call rev2_edit,$*)" $(REV2_SRC)/$$file > $$dir/$$file \
	  || { echo "broken: the edit does not run" > $@; exit 0; }; \
	if cmp -s $(REV2_SRC)/$$file $$dir/$$file; then echo "broken: the edit changes nothing" > $@; exit 0; fi; \
	diff $(REV2_SRC)/$$file $$dir/$$file > $$dir/edit.diff; \
	verilator --binary --timing -j $(REV2_MUTANT_BUILD_JOBS) --build-jobs $(REV2_MUTANT_BUILD_JOBS) \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -y $$dir/rtl --top-module blm_tb \
	  -Mdir $$dir/verilator -o Vblm_tb --output-groups $(REV2_MUTANT_BUILD_JOBS) \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(subst $(REV2_SRC)/rtl/,$$dir/rtl/,$(REV2_SIM_FILES)) $(REV2_BENCH) > $$dir/verilator.log 2>&1 \
	  || { echo "broken: does not build" > $@; exit 0; }; \
	runs="$(REV2_MUTANT_ORDER) $$(for run in $(REV2_RUNS); do \
	  case " $(REV2_MUTANT_ORDER) " in *" $$run "*) ;; *) echo $$run;; esac; done)"; \
	verdict="survived all runs"; \
	for run in $$runs; do \
	  args=$$(echo $$run | sed 's/+/ +/g'); name=$$(echo $$run | sed 's/^+//; s/+/,/g; s/=/_/g'); \
	  timeout $(REV2_MUTANT_SECONDS) $$dir/verilator/Vblm_tb $$args $(PERIOD_ARG) > $$dir/$$name.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 124 ]; then verdict="caught by $$name (time-out)"; break; fi; \
	  last=$$(grep -v '^- ' $$dir/$$name.log | tail -1); \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$dir/$$name.log; then \
	    verdict="caught by $$name: $$(grep -m1 -e 'BENCH FAIL' -e '%Error' $$dir/$$name.log | cut -c1-90)"; break; fi; \
	done; \
	rm -rf $$dir/verilator; echo "$$verdict" > $@

# CI of revision 2: the copy, sign-off's source checks on it, and the mutants
ci-rev2:
	$(MAKE) -f $(REV2_MAKEFILE) --no-print-directory rev2-src
	signoff run signoff/blm_rev2.toml -D build=$(BUILD) --only lock,design,bench -j 8 \
	  --out $(BUILD)/signoff/ci-rev2
	$(MAKE) -f $(REV2_MAKEFILE) --no-print-directory rev2-mutants
