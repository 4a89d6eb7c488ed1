# entry clock gates against their specification, on every bench run, and mutants of their enables
.PHONY: check-gates gate-mutants

GATE_BUILD := $(BUILD)/checks/gates
GATE_CHECK := scripts/gates/gate_check.sv
GATE_BIN := $(GATE_BUILD)/verilator/Vgate_check

# Verilator's run for a source tree; $(1) is the folder that holds rtl/, $(2) the object folder,
# $(3) the build jobs
define gate_build
verilator --binary --timing -j $(3) --build-jobs $(3) -Wno-fatal -Wno-lint \
  -Wno-style --timescale 1ns/1ps $(SIM_DEFINES) -y $(1)rtl --top-module gate_check -Mdir $(2) -o Vgate_check \
  $(subst rtl/,$(1)rtl/,$(SIM_FILES)) $(abspath $(BENCH_FILES)) $(abspath $(GATE_CHECK))
endef

$(GATE_BIN): $(SIM_FILES) $(BENCH_FILES) $(GATE_CHECK)
	@mkdir -p $(GATE_BUILD)
	$(call gate_build,,$(GATE_BUILD)/verilator,$(THREADS)) > $(GATE_BUILD)/verilator.log 2>&1 \
	  || { tail -40 $(GATE_BUILD)/verilator.log; exit 1; }

# a run passes when the bench passes and every gate cycle matches
check-gates: $(GATE_BIN) | bench-copy
	@mkdir -p $(GATE_BUILD)/runs
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | sed 's/+/ +/g'); name=$$(echo $$run | sed 's/^+//; s/+/,/g; s/=/_/g'); \
	  $(abspath $(GATE_BIN)) $$args $(PERIOD_ARG) > $(GATE_BUILD)/runs/$$name.log 2>&1; \
	  if grep -q '^BENCH PASS' $(GATE_BUILD)/runs/$$name.log && ! grep -q 'BENCH FAIL' $(GATE_BUILD)/runs/$$name.log \
	    && grep -q '^GATE PASS' $(GATE_BUILD)/runs/$$name.log && ! grep -q 'GATE FAIL' $(GATE_BUILD)/runs/$$name.log; then \
	    verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-28s %s  %s\n' "$$name" $$verdict \
	    "$$(grep -m1 -e 'GATE PASS' -e 'GATE FAIL' -e 'BENCH FAIL' $(GATE_BUILD)/runs/$$name.log | cut -c1-100)"; \
	done; exit $$status

# mutants of the enables, among them those that leave the bench's outputs unchanged and only
# open or close a gate in the wrong cycle; each must fail the gate check or the bench
GATE_MUTANTS := force_admit_inverted store_valid_stuck tile_force_lost beat_valid_inverted \
  landing_always_open landing_write_off store_pointer_off config_force_lost high_carry_lost \
  status_request_ignored skid_ready_ignored start_always_open config_admit_inverted
GATE_FILE_force_admit_inverted := rtl/blm.sv
GATE_EDIT_force_admit_inverted := s/copy_pending \|\| admitting;/copy_pending || !admitting;/
GATE_FILE_store_valid_stuck := rtl/blm_primitive_assembly.sv
GATE_EDIT_store_valid_stuck := s/head_free \? stored != \x270 \|\| bus_valid/head_free ? 1\x27b1/
GATE_FILE_tile_force_lost := rtl/blm_job_intake.sv
GATE_EDIT_tile_force_lost := s/rst \|\| gates_force_open(\n\s+\|\| \(skid_count_next != 2\x27d0 && tile_write_next)/rst || 1\x27b0\1/
GATE_FILE_beat_valid_inverted := rtl/blm_stream_decoder.sv
GATE_EDIT_beat_valid_inverted := s/\(beat_next \|\| beat_valid\)/(beat_next || !beat_valid)/
GATE_FILE_landing_always_open := rtl/blm_stream_decoder.sv
GATE_EDIT_landing_always_open := s/landing_open_next\[beat\] = rst/landing_open_next[beat] = 1\x27b1/
GATE_FILE_landing_write_off := rtl/blm_stream_decoder.sv
GATE_EDIT_landing_write_off := s/landing_write_next == 2\x27\(beat\)/landing_write == 2\x27(beat)/
GATE_FILE_store_pointer_off := rtl/blm_primitive_assembly.sv
GATE_EDIT_store_pointer_off := s/write_pointer_next == POINTER_BITS\x27\(entry\)/write_pointer == POINTER_BITS\x27(entry)/
GATE_FILE_config_force_lost := rtl/blm_core_control.sv
GATE_EDIT_config_force_lost := s/\(rst \|\| copy_pending \|\| admitting\)/(rst || copy_pending)/
GATE_FILE_high_carry_lost := rtl/blm_core_control.sv
GATE_EDIT_high_carry_lost := s/rst \|\| carry_next \|\|/rst ||/
GATE_FILE_status_request_ignored := rtl/blm_core_control.sv
GATE_EDIT_status_request_ignored := s/rst \|\| !status_req_next \|\|/rst || 1\x27b1 ||/
GATE_FILE_skid_ready_ignored := rtl/blm_job_intake.sv
GATE_EDIT_skid_ready_ignored := s/skid_count_next != 2\x27d2 && skid_write_next/skid_write_next/
GATE_FILE_start_always_open := rtl/blm_job_intake.sv
GATE_EDIT_start_always_open := s/gates_force_open \|\| skid_count_next != 2\x27d0\)/gates_force_open || 1\x27b1)/

GATE_FILE_config_admit_inverted := rtl/blm_core_control.sv
GATE_EDIT_config_admit_inverted := s/\(rst \|\| copy_pending \|\| admitting\)/(rst || copy_pending || !admitting)/

GATE_MUTANT_DIR := $(GATE_BUILD)/mutants
GATE_MUTANT_ORDER := +test=workload +test=config +test=reset_core

gate-mutants: check-gates
	@rm -rf $(GATE_MUTANT_DIR) && mkdir -p $(GATE_MUTANT_DIR)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j 4 \
	  $(addprefix $(GATE_MUTANT_DIR)/,$(addsuffix .verdict,$(GATE_MUTANTS)))
	@caught=0; missed=0; for mutant in $(GATE_MUTANTS); do \
	  verdict=$$(cat $(GATE_MUTANT_DIR)/$$mutant.verdict); \
	  printf '%-24s %s\n' $$mutant "$$verdict"; \
	  case "$$verdict" in caught*) caught=$$((caught + 1));; *) missed=$$((missed + 1));; esac; \
	done; \
	echo "gate-mutants: $$caught caught, $$missed not caught"; test $$missed -eq 0

# a mutant whose edit changes nothing, or that does not build, counts as missed
$(GATE_MUTANT_DIR)/%.verdict:
	@dir=$(GATE_MUTANT_DIR)/$*; file=$(GATE_FILE_$*); \
	mkdir -p $$dir && cp -r rtl $$dir/; \
	perl -0pe '$(GATE_EDIT_$*)' $$file > $$dir/$$file || { echo "broken: the edit does not run" > $@; exit 0; }; \
	if cmp -s $$file $$dir/$$file; then echo "broken: the edit changes nothing" > $@; exit 0; fi; \
	diff $$file $$dir/$$file > $$dir/edit.diff; \
	$(call gate_build,$$dir/,$$dir/verilator,2) > $$dir/verilator.log 2>&1 \
	  || { echo "broken: does not build" > $@; exit 0; }; \
	runs="$(GATE_MUTANT_ORDER) $$(for run in $(BENCH_RUNS); do \
	  case " $(GATE_MUTANT_ORDER) " in *" $$run "*) ;; *) echo $$run;; esac; done)"; \
	verdict="survived all runs"; \
	for run in $$runs; do \
	  args=$$(echo $$run | sed 's/+/ +/g'); name=$$(echo $$run | sed 's/^+//; s/+/,/g; s/=/_/g'); \
	  timeout 120 $$dir/verilator/Vgate_check $$args $(PERIOD_ARG) > $$dir/$$name.log 2>&1; \
	  if [ $$? -eq 124 ]; then verdict="caught by $$name (time-out)"; break; fi; \
	  if ! grep -q '^BENCH PASS' $$dir/$$name.log || grep -q -e 'BENCH FAIL' -e 'GATE FAIL' $$dir/$$name.log; then \
	    verdict="caught by $$name: $$(grep -m1 -e 'GATE FAIL' -e 'BENCH FAIL' -e '%Error' $$dir/$$name.log | cut -c1-90)"; break; fi; \
	done; \
	rm -rf $$dir/verilator; echo "$$verdict" > $@
