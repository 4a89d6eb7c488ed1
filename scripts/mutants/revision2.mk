# mutants of revision 2's logic (first_of_tile and the ID), each a one-line edit of rtl/,
# run against the bench; every mutant must be caught
.PHONY: revision2-mutants

# \x27 stands for a quote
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
REV2_MUTANT_DIR := $(BUILD)/mutants/revision2

revision2-mutants: bench
	@rm -rf $(REV2_MUTANT_DIR) && mkdir -p $(REV2_MUTANT_DIR)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(REV2_MUTANT_JOBS) \
	  $(addprefix $(REV2_MUTANT_DIR)/,$(addsuffix .verdict,$(REV2_MUTANTS)))
	@caught=0; missed=0; for mutant in $(REV2_MUTANTS); do \
	  verdict=$$(cat $(REV2_MUTANT_DIR)/$$mutant.verdict); \
	  printf '%-20s %s\n' $$mutant "$$verdict"; \
	  case "$$verdict" in caught*) caught=$$((caught + 1));; *) missed=$$((missed + 1));; esac; \
	done; \
	echo "revision2-mutants: $$caught caught, $$missed not caught"; test $$missed -eq 0

# a mutant whose edit changes nothing, or that does not build, is broken and counts as missed
$(REV2_MUTANT_DIR)/%.verdict:
	@dir=$(REV2_MUTANT_DIR)/$*; file=$(call rev2_file,$*); \
	mkdir -p $$dir && cp -r rtl $$dir/; \
	perl -pe "$(call rev2_edit,$*)" $$file > $$dir/$$file \
	  || { echo "broken: the edit does not run" > $@; exit 0; }; \
	if cmp -s $$file $$dir/$$file; then echo "broken: the edit changes nothing" > $@; exit 0; fi; \
	diff $$file $$dir/$$file > $$dir/edit.diff; \
	verilator --binary --timing -j $(REV2_MUTANT_BUILD_JOBS) --build-jobs $(REV2_MUTANT_BUILD_JOBS) \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $(SIM_DEFINES) -y $$dir/rtl --top-module blm_tb \
	  -Mdir $$dir/verilator -o Vblm_tb --output-groups $(REV2_MUTANT_BUILD_JOBS) \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(subst rtl/,$$dir/rtl/,$(SIM_FILES)) $(abspath $(BENCH_FILES)) > $$dir/verilator.log 2>&1 \
	  || { echo "broken: does not build" > $@; exit 0; }; \
	runs="$(REV2_MUTANT_ORDER) $$(for run in $(BENCH_RUNS); do \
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

