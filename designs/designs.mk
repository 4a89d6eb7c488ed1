# the design that a build makes: blm, the released block with 16 vertex-cache tags, or blm_t32,
# the derivative with 32; every file that defines a design follows from DESIGN, so the two never
# share a stage or a file that either one writes
DESIGN ?= blm
BUILD_blm := build
BUILD_blm_t32 := build/t32
BUILD := $(BUILD_$(DESIGN))

ifeq ($(DESIGN),blm)
DESIGN_FILE_850 := design.json
DESIGN_FILE_1000 := designs/blm_1000.json
OUTLINE_FILE := flow/outline.json
PIN_TABLE := flow/pins.csv
BUMP_FILE := signoff/power_sources.toml
LEF_BASE := scripts/abstract/release-1.3.lef
POWER_ENTRIES := scripts/power/entries.tsv
PICTURE := doc/images/layout.png
else ifeq ($(DESIGN),blm_t32)
DESIGN_FILE_850 := designs/blm_t32.json
DESIGN_FILE_1000 := designs/blm_t32_1000.json
OUTLINE_FILE := flow/outline_t32.json
PIN_TABLE := flow/pins_t32.csv
BUMP_FILE := signoff/power_sources_t32.toml
LEF_BASE := scripts/abstract/release-1.6-t32.lef
POWER_ENTRIES := scripts/power/entries_t32.tsv
PICTURE := doc/images/layout_t32.png
else
$(error DESIGN is blm or blm_t32, not $(DESIGN))
endif

# sign-off configurations of the two speed grades
SIGNOFF_NAME_850 := $(DESIGN)
SIGNOFF_NAME_1000 := $(DESIGN)_1000
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME_850).toml
SIGNOFF_CONFIG_1000 := signoff/$(SIGNOFF_NAME_1000).toml

# files and defines of the RTL, from the 850 MHz grade's design file; both grades list the same
DESIGN_FILE_RTL := $(DESIGN_FILE_850)
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE_RTL))
RTL_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(DESIGN_FILE_RTL))
SIM_DEFINES := $(addprefix -D,$(RTL_DEFINES))
# the tag count that the RTL takes when no define sets it is 16 (rtl/blm_pkg.sv)
VCACHE_TAGS := $(or $(patsubst BLM_VCACHE_TAGS=%,%,$(filter BLM_VCACHE_TAGS=%,$(RTL_DEFINES))),16)

# the testbench: the committed one for blm; for the derivative a byte-equal copy in its build
# folder, beside its own cases, because the bench reads the cases beside its own folder
BENCH_SOURCE := tb/blm_tb.sv
ifeq ($(DESIGN),blm)
BENCH_FILES := $(BENCH_SOURCE)
else
BENCH_FILES := $(BUILD)/tb/blm_tb.sv
BENCH_CASES := $(BUILD)/tests/cases
endif

# mean insertion delay at the registers that the integration notes publish for the chip's clock
# plan; the derivative aims at the released block's figures
CLOCK_MEAN_SS_PS := 285.1
CLOCK_MEAN_FF_PS := 175.9
export CLOCK_MEAN_SS_PS CLOCK_MEAN_FF_PS

# the derivative's bench copy and cases: tests/cases with the derivative's own cases laid over
# them; check-bench-copy runs before every use of the copy and fails if it differs from the bench
.PHONY: bench-copy check-bench-copy

ifeq ($(DESIGN),blm)
bench-copy check-bench-copy:
else
CASES_OVERLAY := tests/cases/t32
CASE_NAMES := $(notdir $(wildcard tests/cases/*.case))

$(BENCH_FILES): $(BENCH_SOURCE)
	@mkdir -p $(@D)
	cp $< $@

$(BENCH_CASES)/%.case: tests/cases/%.case $(wildcard $(CASES_OVERLAY)/*.case)
	@mkdir -p $(@D)
	@source=$(CASES_OVERLAY)/$*.case; test -f $$source || source=$<; cp $$source $@

bench-copy: $(BENCH_FILES) $(addprefix $(BENCH_CASES)/,$(CASE_NAMES))
	@$(MAKE) --no-print-directory check-bench-copy

check-bench-copy:
	@cmp $(BENCH_SOURCE) $(BENCH_FILES) || { echo "check-bench-copy: $(BENCH_FILES) differs from $(BENCH_SOURCE)"; exit 1; }
	@echo "check-bench-copy: $(BENCH_FILES) equals $(BENCH_SOURCE)"
endif
