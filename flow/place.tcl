source $::env(FLOW_DIR)/load.tcl
read_db $::env(LAYOUT_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $kit(cells_dont_use_layout)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# first placement without pins, for the scan order and the pin positions; the pin
# constraints of the floorplan stay in the database
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $::env(POST_GLOBAL_PLACE_SKIP_IO_TCL)
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}$::env(PLACE_PINS_ARGS)
source $::env(FLOW_DIR)/check_constraints.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/check_layout.tcl

set stage place_global
source $::env(FLOW_DIR)/report.tcl

write_db $::env(LAYOUT_DIR)/place_global.odb
write_def $::env(LAYOUT_DIR)/place_global.def
write_verilog $::env(LAYOUT_DIR)/place_global.v
