export DESIGN_NAME = blm
export DESIGN_NICKNAME = blm
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export BLM_ROOT ?= $(abspath $(FLOW_DIR)/..)
export LAYOUT_DIR ?= $(BLM_ROOT)/build/layout

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SCRIPTS_DIR ?= $(FLOW_HOME)/scripts

# synthesis
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export SYNTH_NETLIST_FILES ?= $(BLM_ROOT)/build/synth/blm.v
export SDC_FILE ?= $(BLM_ROOT)/constraints/blm_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# flow/floorplan.py sizes the core for the start utilization counted after the scan swap, and
# writes the outline that replaces CORE_UTILIZATION, which the stock flow takes before the swap
START_UTILIZATION ?= 52
export CORE_ASPECT_RATIO = 0.8
export CORE_MARGIN = 2.16
ifneq ($(wildcard $(LAYOUT_DIR)/outline.mk),)
include $(LAYOUT_DIR)/outline.mk
else
export CORE_UTILIZATION = $(START_UTILIZATION)
endif

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# pins from the pin table once the macros stand
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# power
export BUMP_PITCH = 50
export BUMP_PAD = 16
export PDN_MESH_PITCH = 10
export PDN_MESH_WIDTH = 1.6

# clock tree: cells, sinks per leaf cluster, and the nets that get the wide-spacing rule
# With the entry clock gates the tree's depth and insertion delay move by tens of picoseconds
# with the cluster size (trials c1 to c12 in the run record of release 1.4); 60 sinks a leaf kept the mean
# insertion within 5 ps of the published figures at SS and FF, with the clock slew at a register
# under 50 ps at SS.
export CTS_BUF_LIST ?= BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF ?= BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE ?= 60
export CTS_APPLY_NDR ?= half
# the routed block's clock trunk is trimmed toward the mean insertion delay that the integration
# notes publish (CLOCK_MEAN_SS_PS and CLOCK_MEAN_FF_PS, from designs/designs.mk)

# scan
export SCAN_CHAINS = 32
# the last two chains hold the ring domain's flops
export SCAN_RING_CHAINS = 2
export SCAN_CHAIN_LIMIT = 600
# synchronizer stages stay out of the chains (every blm_sync instance is named u_sync_*), and so
# do the four handshake outputs with an asynchronous reset, whose cell has no scan twin
export SCAN_EXCLUDE = u_reset_core.* u_reset_ring.* u_reset_core_in_ring.* u_reset_ring_in_core.* *.u_sync_*.* \
  u_intake.job_ready* u_fetch.axi_arvalid* u_fetch.axi_rready* u_assembly.tri_valid*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# wire from a scan pin to its chain's end flop, in pieces of at most the reach, derived in the
# specification's scan section; repeaters are placed a step apart, leaving room for legalization
export SCAN_END_REACH_UM = 20
export SCAN_END_STEP_UM = 16
export SCAN_END_BUFFER = BUFx2_ASAP7_75t_L
# An end flop keeps the place of the first placement, so both of its paths must keep this much
# slack with ideal clocks. In the derivative the tag registers fill the corridor west of bank 0
# under scan pins 21 to 29, and at 250 ps those chains ended up to 184 um from their pins (-76 ps
# at placement); at 150 ps they end 78 to 139 um away (+72.3 ps).
ifeq ($(DESIGN),blm_t32)
export SCAN_END_SLACK_PS = 150
else
export SCAN_END_SLACK_PS = 250
endif

# spare cells: one group of gates, flip-flops and ties, left to right, and the groups' count and
# reach, derived in the specification's floorplan chapter
export SPARE_CELLS = SDFHx1_ASAP7_75t_R NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L \
  BUFx2_ASAP7_75t_L AOI21x1_ASAP7_75t_L TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R OAI21x1_ASAP7_75t_L \
  BUFx4_ASAP7_75t_L INVx1_ASAP7_75t_L XOR2x2_ASAP7_75t_L NOR2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L \
  SDFHx1_ASAP7_75t_R
export SPARE_GROUPS = 96
export SPARE_REACH_UM = 20

# slew at the output ports in the flow's repairs, derived in the specification's floorplan chapter
export OUTPUT_SLEW_PS = 80
# and at every cell between a register and an output port, sized at global route: with the
# output ports' 80 ps, 1 of the 200 worst arrivals read 5.4% late after detailed routing; with
# 60 ps the largest was +3.8%, with 50 ps +5.0% (trials of release 1.4's run record)
export OUTPUT_PATH_SLEW_PS = 60
# the derivative also gives a register a buffer beside it where its net runs further than this
# toward an output port (run r33: tri_data[429] read 7.45% late behind an x1 register)
ifeq ($(DESIGN),blm_t32)
export OUTPUT_PATH_REGISTER_REACH_UM = 20
export OUTPUT_PATH_REGISTER_BUFFER = BUFx4_ASAP7_75t_L
endif

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
# the tree's upper nets, with its spacing rule, where the detailed router lays them (run r07)
export CLK_TRUNK_LAYERS = M6-M7
export PDN_TOP_LAYERS = M8 M9
