source $::env(FLOW_DIR)/load.tcl
read_db $::env(LAYOUT_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $kit(cells_dont_use_layout)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# first placement without the pins' pull, for the scan order
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $::env(POST_GLOBAL_PLACE_SKIP_IO_TCL)
source $::env(FLOW_DIR)/check_constraints.tcl

# input port buffers, after the scan ports have their loads
# dont_touch keeps them through the repairs, which take out buffers that they find idle, and
# also keeps their size, so the cell is named: the default is the smallest buffer, a hold cell
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if { [string match BUF* [[$inst getMaster] getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}

source $::env(FLOW_DIR)/scan_ends.tcl
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
foreach inst $::scan_end_cells {
  $inst setPlacementStatus PLACED
}

source $::env(FLOW_DIR)/check_layout.tcl

set stage place_global
source $::env(FLOW_DIR)/report.tcl

write_db $::env(LAYOUT_DIR)/place_global.odb
write_def $::env(LAYOUT_DIR)/place_global.def
write_verilog $::env(LAYOUT_DIR)/place_global.v
