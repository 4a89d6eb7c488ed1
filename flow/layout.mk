include flow/config.mk

LAYOUT := $(BUILD)/layout
export LAYOUT_DIR := $(abspath $(LAYOUT))
export FLOW_DIR := $(abspath flow)
export FLOW_HOME ?= /opt/orfs/flow
export THREADS
LAYOUT_TOOL = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
export KIT_TCL ?= $(abspath $(BUILD)/kit/kit.tcl)
NETLIST_FILE ?= $(BUILD)/synth/blm.v
export NETLIST := $(abspath $(NETLIST_FILE))
export SDC_FILE := $(abspath $(SDC_FILE))
export SHIFT_SDC_FILE ?= $(abspath constraints/blm_shift.sdc)
export PLACE_SITE ?= asap7sc7p5t
export MAKE_TRACKS ?= $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PLATFORM_SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export SET_RC_TCL := $(abspath flow/rc/set_rc.tcl)
export TAP_CELL_NAME ?= TAPCELL_ASAP7_75t_L

export PIN_TABLE := $(abspath $(PIN_TABLE))
FLOORPLAN_SCRIPTS := flow/load.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/tapcell.tcl flow/pins.tcl $(PIN_TABLE) flow/pdn.tcl flow/check_layout.tcl flow/check_grid.tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl flow/scan_ends.tcl flow/check_constraints.tcl \
  flow/check_layout.tcl flow/report.tcl

.PHONY: floorplan place flow-ci check-floorplan check-floorplan-final

floorplan: $(LAYOUT)/floorplan.odb
place: $(LAYOUT)/place_detailed.odb $(LAYOUT)/place_detailed.png
flow-ci: $(LAYOUT)/place_global.odb
check-floorplan: $(LAYOUT)/place_detailed.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT)/place_detailed.def --kit $(KIT_TCL) \
	  --outline $(LAYOUT)/outline.json --pending tb/pending

# the same targets on the finished block, where repairs, hold buffers and the tree have been added
FINAL_DEF ?= $(LAYOUT)/final.def
check-floorplan-final:
	@test -f $(FINAL_DEF) || { echo "check-floorplan-final: no $(FINAL_DEF)"; exit 1; }
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --kit $(KIT_TCL) \
	  --outline $(LAYOUT)/outline.json --pending tb/pending

# each design's outline was fixed from its first netlist (OUTLINE_FILE); floorplan.py still
# derives one from the netlist, for the record of the utilization that the frozen outline gives
$(LAYOUT)/outline.json: $(NETLIST_FILE) flow/floorplan.py flow/config.mk $(OUTLINE_FILE)
	@mkdir -p $(LAYOUT)
	python3 flow/floorplan.py --netlist $(NETLIST) --kit $(KIT_TCL) --utilization $(START_UTILIZATION) \
	  --frozen $(OUTLINE_FILE) --out $(LAYOUT)
	cmp -s $(LAYOUT)/power_sources.toml $(BUMP_FILE) \
	  || { echo "$(BUMP_FILE) differs from the outline's bumps: regenerate it"; exit 1; }

# the DEF and netlist of a stage are written with its database
$(LAYOUT)/%.def $(LAYOUT)/%.v: $(LAYOUT)/%.odb ;

# each stage starts from the database of the one before
$(LAYOUT)/floorplan.odb: $(LAYOUT)/outline.json $(FLOORPLAN_SCRIPTS) flow/config.mk
	$(LAYOUT_TOOL) -log $(LAYOUT)/floorplan.log flow/floorplan.tcl

$(LAYOUT)/place_global.odb: $(LAYOUT)/floorplan.odb $(PLACE_SCRIPTS) $(SDC_FILE)
	$(LAYOUT_TOOL) -log $(LAYOUT)/place_global.log flow/place.tcl
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(LAYOUT)/place_global.log; then \
	  echo "place_global: constraints that match nothing"; rm -f $@; exit 1; fi

$(LAYOUT)/place_detailed.odb: $(LAYOUT)/place_global.odb flow/place_detailed.tcl flow/margins.tcl flow/check_layout.tcl \
  flow/check_grid.tcl flow/report.tcl flow/spares.tcl flow/spares.py flow/config.mk $(SDC_FILE) $(SHIFT_SDC_FILE)
	$(LAYOUT_TOOL) -log $(LAYOUT)/place_detailed.log flow/place_detailed.tcl

$(LAYOUT)/place_detailed.png: $(LAYOUT)/place_detailed.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) \
	  -log $(LAYOUT)/image.log flow/image.tcl
