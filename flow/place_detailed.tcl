source $::env(FLOW_DIR)/margins.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $::env(LAYOUT_DIR)/place_global.odb
read_sdc $::env(SDC_FILE)
output_slew_limit
source $::env(SET_RC_TCL)
set_dont_use $kit(cells_dont_use_layout)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(FLOW_DIR)/spares.tcl

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

source $::env(FLOW_DIR)/check_layout.tcl
source $::env(FLOW_DIR)/check_grid.tcl
set stage place_detailed
source $::env(FLOW_DIR)/report.tcl

write_db $::env(LAYOUT_DIR)/place_detailed.odb
write_def $::env(LAYOUT_DIR)/place_detailed.def
write_verilog $::env(LAYOUT_DIR)/place_detailed.v

# congestion estimate, after the database is written so that no guides are kept
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(LAYOUT_DIR)/reports/place_detailed_congestion.rpt

# margins of the placed block, clocks ideal, at both corners and in both modes
foreach lib $kit(libs_ff) {
  read_liberty $lib
}
define_stage_scenes
read_stage_constraints
estimate_parasitics -placement
report_stage_margins place
