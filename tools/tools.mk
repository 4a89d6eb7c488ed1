# synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# place and route
PNR_TOOL := laypnr

# simulation
SIM_TOOL := poppy
SIM_RUN = $(SIM_TOOL) sim
SIM_VERILATE = $(SIM_TOOL) verilate
SIM_OPTIONS = --threads 1 --build-threads $(THREADS) --seed 1 $(SIM_DEFINES)
SIM_TWO_STATE = --two-state=random:1 --two-state-module blm

# equivalence
EQUIV_TOOL := eqcheck
EQUIV_PREPARE = python3 tools/eqcheck/prepare.py --threads $(THREADS) $(addprefix --define ,$(RTL_DEFINES))
EQUIV_RUN = $(EQUIV_TOOL) --config

# every tool above must be on the path
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done
