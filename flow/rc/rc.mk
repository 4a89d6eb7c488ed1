# layer RC fit and check on a routed database, given as RC_DATABASE (.odb or .def)
RC := $(BUILD)/rc
RC_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
RC_PATHS ?= 200
RC_LIMIT ?= 5
RC_TABLE ?= flow/rc/layer_rc.tcl
RC_EXTRACT_ARGS ?=
# run and commit that built the layout, for the fitted table's header
RC_SOURCE ?= commit $(shell git rev-parse --short HEAD 2>/dev/null)

RC_MEASURE = RC_DATABASE=$(abspath $(RC_DATABASE)) RC_RULES=$(RC_RULES) RC_PATHS=$(RC_PATHS) \
  RC_EXTRACT_ARGS="$(RC_EXTRACT_ARGS)" RC_OUT=$(abspath $(RC)/$(1))

.PHONY: rc-fit rc-check rc-table rc-database rc-trace

rc-database:
	@test -n "$(RC_DATABASE)" || { echo "rc: set RC_DATABASE to a routed database"; exit 1; }
	@test -f "$(RC_DATABASE)" || { echo "rc: $(RC_DATABASE) not found"; exit 1; }

# extraction first: it chooses the endpoints that the estimate is timed at
rc-fit: rc-database
	@rm -rf $(RC)/fit && mkdir -p $(RC)/fit
	$(call RC_MEASURE,fit) RC_PARASITICS=extracted RC_TABLES="$(SET_RC_TCL)" \
	  $(LAYOUT_TOOL) -log $(RC)/fit/extracted.log flow/rc/measure.tcl
	$(call RC_MEASURE,fit) RC_PARASITICS=estimated RC_TABLES="$(SET_RC_TCL)" \
	  $(LAYOUT_TOOL) -log $(RC)/fit/estimated.log flow/rc/measure.tcl
	python3 flow/rc/fit.py --measure $(RC)/fit --database $(RC_DATABASE) --out $(RC)/fit/layer_rc.tcl \
	  --source "$(RC_SOURCE)"

# a new baseline table: the fit of the last rc-fit, for the flow to use from then on
rc-table:
	@test -f $(RC)/fit/layer_rc.tcl || { echo "rc: run rc-fit first"; exit 1; }
	cp $(RC)/fit/layer_rc.tcl flow/rc/layer_rc.tcl

rc-check: rc-database
	@rm -rf $(RC)/check && mkdir -p $(RC)/check
	$(call RC_MEASURE,check) RC_PARASITICS=extracted RC_TABLES="$(SET_RC_TCL) $(abspath $(RC_TABLE))" \
	  $(LAYOUT_TOOL) -log $(RC)/check/extracted.log flow/rc/measure.tcl
	$(call RC_MEASURE,check) RC_PARASITICS=estimated RC_TABLES="$(SET_RC_TCL) $(abspath $(RC_TABLE))" \
	  $(LAYOUT_TOOL) -log $(RC)/check/estimated.log flow/rc/measure.tcl
	python3 flow/rc/check.py --measure $(RC)/check --table $(RC_TABLE) \
	  --paths $(RC_PATHS) --limit $(RC_LIMIT) | tee $(RC)/check/check.rpt; exit $${PIPESTATUS[0]}

# the worst setup path to each of RC_TRACE_ENDPOINTS, under extraction and under the estimate,
# with each net's length by layer in both routes; after rc-check on the same database
RC_TRACE_ENDPOINTS ?=
rc-trace: rc-database
	@test -f $(RC)/check/extracted.spef || { echo "rc: run rc-check first"; exit 1; }
	@test -n "$(RC_TRACE_ENDPOINTS)" || { echo "rc: set RC_TRACE_ENDPOINTS"; exit 1; }
	@rm -rf $(RC)/trace && mkdir -p $(RC)/trace
	for mode in extracted estimated; do \
	  $(call RC_MEASURE,trace) RC_PARASITICS=$$mode RC_TABLES="$(SET_RC_TCL) $(abspath $(RC_TABLE))" \
	    RC_TRACE_ENDPOINTS="$(RC_TRACE_ENDPOINTS)" \
	    $(LAYOUT_TOOL) -log $(RC)/trace/$$mode.log flow/rc/trace.tcl || exit 1; \
	done
	python3 flow/rc/trace.py --trace $(RC)/trace --wires $(RC)/check/wire_length.txt \
	  --endpoints "$(RC_TRACE_ENDPOINTS)" | tee $(RC)/trace/trace.rpt; exit $${PIPESTATUS[0]}
