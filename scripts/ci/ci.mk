# continuous integration

CI_DIR := $(BUILD)/ci
CI_STEP := bash scripts/ci/step.sh $(CI_DIR)
CI_MAKE := $(MAKE) --no-print-directory

# Thread counts, from the measured step times (release 1.5's CI: ci-signoff 646 s at four threads,
# early-ci 434 s, flow-ci 92 s, place_detailed 61 s, equiv-place 32 s, ci-signoff-850 99 s).
# ci-signoff takes half of THREADS; the other half builds both designs through global placement
# side by side and then runs blm's early-ci, its placed steps and the derivative's placed steps;
# the derivative's early-ci takes ci-signoff's half once that ends. early-ci takes a whole half
# because below four jobs sign-off times its two SS audits one after the other (335 s at -j 4,
# 593 s at -j 3 and 735 s at -j 2 on the placed block).
CI_HALF := $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))
CI_QUARTER := $(shell echo $$(( $(THREADS) > 3 ? $(THREADS) / 4 : 1 )))

# The steps on a placed block take the database as flow-ci left it (-o), so that steps side by
# side never set up the kit or rebuild a stage at the same time.
CI_PLACED := -o $(KIT_DIR)/manifest.sha256 -o $(LAYOUT)/place_global.odb
CI_DETAILED := $(CI_PLACED) -o $(LAYOUT)/place_detailed.odb

# the derivative's steps, in its own build folder
CI_T32 := DESIGN=blm_t32
CI_T32_LAYOUT := $(BUILD_blm_t32)/layout
CI_T32_PLACED := -o $(BUILD_blm_t32)/kit/manifest.sha256 -o $(CI_T32_LAYOUT)/place_global.odb
CI_T32_DETAILED := $(CI_T32_PLACED) -o $(CI_T32_LAYOUT)/place_detailed.odb

CI_COMMAND_ci-signoff := ci-signoff THREADS=$(CI_HALF)
CI_COMMAND_flow-ci := flow-ci THREADS=$(CI_QUARTER)
CI_COMMAND_early-ci := early-ci $(CI_PLACED) THREADS=$(CI_HALF)
CI_COMMAND_equiv-place := equiv-place $(CI_PLACED) THREADS=$(CI_QUARTER)
CI_COMMAND_place_detailed := $(LAYOUT)/place_detailed.odb $(CI_PLACED) THREADS=$(CI_QUARTER)
CI_COMMAND_check-floorplan := check-floorplan $(CI_DETAILED)
CI_COMMAND_check-spares-placed := check-spares-placed $(CI_DETAILED)
CI_COMMAND_ci-signoff-850 := ci-signoff-850 THREADS=$(CI_QUARTER)
CI_COMMAND_check-merge-latency := check-merge-latency THREADS=$(CI_QUARTER)
CI_COMMAND_flow-ci-t32 := flow-ci $(CI_T32) THREADS=$(CI_QUARTER)
CI_COMMAND_check-tags-t32 := check-tags $(CI_T32)
CI_COMMAND_early-ci-t32 := early-ci $(CI_T32) $(CI_T32_PLACED) THREADS=$(CI_HALF)
CI_COMMAND_equiv-place-t32 := equiv-place $(CI_T32) $(CI_T32_PLACED) THREADS=$(CI_QUARTER)
CI_COMMAND_place_detailed-t32 := $(CI_T32_LAYOUT)/place_detailed.odb $(CI_T32) $(CI_T32_PLACED) THREADS=$(CI_QUARTER)
CI_COMMAND_check-floorplan-t32 := check-floorplan $(CI_T32) $(CI_T32_DETAILED)
CI_COMMAND_ci-signoff-t32 := ci-signoff-850 $(CI_T32) THREADS=$(CI_QUARTER)
CI_COMMAND_xcheck := xcheck THREADS=$(CI_QUARTER)
CI_COMMAND_xcheck-t32 := xcheck $(CI_T32) THREADS=$(CI_QUARTER)

# steps that run only if another passed
CI_NEEDS_early-ci := flow-ci
CI_NEEDS_equiv-place := flow-ci
CI_NEEDS_place_detailed := flow-ci
CI_NEEDS_check-floorplan := place_detailed
CI_NEEDS_check-spares-placed := place_detailed
CI_NEEDS_check-tags-t32 := flow-ci-t32
CI_NEEDS_early-ci-t32 := flow-ci-t32
CI_NEEDS_equiv-place-t32 := flow-ci-t32
CI_NEEDS_place_detailed-t32 := flow-ci-t32
CI_NEEDS_check-floorplan-t32 := place_detailed-t32

CI_STEPS := ci-signoff flow-ci early-ci equiv-place place_detailed check-floorplan \
  check-spares-placed ci-signoff-850 check-merge-latency flow-ci-t32 check-tags-t32 early-ci-t32 \
  equiv-place-t32 place_detailed-t32 check-floorplan-t32 ci-signoff-t32 xcheck xcheck-t32

# order of the steps beside ci-signoff
$(CI_DIR)/early-ci.verdict: $(CI_DIR)/flow-ci.verdict $(CI_DIR)/flow-ci-t32.verdict
$(CI_DIR)/check-tags-t32.verdict: $(CI_DIR)/flow-ci-t32.verdict
$(CI_DIR)/equiv-place.verdict $(CI_DIR)/place_detailed.verdict: $(CI_DIR)/early-ci.verdict
$(CI_DIR)/check-floorplan.verdict $(CI_DIR)/check-spares-placed.verdict: $(CI_DIR)/place_detailed.verdict
$(CI_DIR)/equiv-place-t32.verdict $(CI_DIR)/place_detailed-t32.verdict: $(CI_DIR)/equiv-place.verdict \
  $(CI_DIR)/place_detailed.verdict
$(CI_DIR)/check-floorplan-t32.verdict: $(CI_DIR)/place_detailed-t32.verdict
$(CI_DIR)/ci-signoff-850.verdict $(CI_DIR)/ci-signoff-t32.verdict: $(CI_DIR)/equiv-place-t32.verdict \
  $(CI_DIR)/check-floorplan-t32.verdict $(CI_DIR)/check-spares-placed.verdict
$(CI_DIR)/check-merge-latency.verdict: $(CI_DIR)/ci-signoff-850.verdict
$(CI_DIR)/xcheck.verdict $(CI_DIR)/xcheck-t32.verdict: $(CI_DIR)/check-merge-latency.verdict
# the derivative's early check on ci-signoff's threads
$(CI_DIR)/early-ci-t32.verdict: $(CI_DIR)/ci-signoff.verdict $(CI_DIR)/flow-ci-t32.verdict

$(CI_DIR)/%.verdict:
	@$(CI_STEP) $* "$(CI_NEEDS_$*)" $(CI_MAKE) $(CI_COMMAND_$*)

# a step without a verdict counts as failed
.PHONY: ci
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && date +%s > $(CI_DIR)/start
	@echo "ci: $(words $(CI_STEPS)) steps on $(THREADS) threads, logs in $(CI_DIR)"
	@$(MAKE) --no-print-directory -j $(words $(CI_STEPS)) $(CI_STEPS:%=$(CI_DIR)/%.verdict); \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  verdict=missing; seconds=0; start=0; \
	  test -f $(CI_DIR)/$$step.verdict && read -r verdict seconds start < $(CI_DIR)/$$step.verdict; \
	  if [ "$$verdict" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  printf 'ci: %-20s %-8s %5s s, from %4s s\n' $$step $$verdict $$seconds $$start; \
	done; \
	echo "ci: $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )) s in all"; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/result; \
	test $$failed -eq 0
