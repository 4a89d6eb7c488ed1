source $::env(FLOW_DIR)/load.tcl
source $::env(LAYOUT_DIR)/outline.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

source $::env(POST_FLOORPLAN_TCL)
source $::env(MACRO_PLACEMENT_TCL)
source $::env(TAPCELL_TCL)
source $::env(POST_MACRO_PLACE_TCL)
source $::env(PDN_TCL)
pdngen

source $::env(FLOW_DIR)/check_layout.tcl
source $::env(FLOW_DIR)/check_grid.tcl

write_db $::env(LAYOUT_DIR)/floorplan.odb
write_def $::env(LAYOUT_DIR)/floorplan.def
