source $::env(FLOW_DIR)/margins.tcl
source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
foreach lib [concat $kit(libs_ss) $kit(libs_ff) $kit(macro_libs)] {
  read_liberty $lib
}

read_db $::env(LAYOUT_DIR)/route_detailed.odb
define_stage_scenes
source $::env(SET_RC_TCL)
set_dont_use [get_lib_cells -quiet $kit(cells_dont_use_layout)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_HOOKS)/stages.tcl
hold_clock_trunks $::env(CLK_TRUNK_LAYERS)
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# routed timing as sign-off reads it
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LAYOUT_DIR)/route_eco_before.spef
read_spef $::env(LAYOUT_DIR)/route_eco_before.spef
set ::clock_tree_built 1
read_stage_constraints
set setup 1e30
set hold 1e30
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
  set setup [expr { min($setup, [worst_slack -max -corner $scene]) }]
  set hold [expr { min($hold, [worst_slack -min -corner $scene]) }]
}
utl::info FLW 993 [format "routed block: setup %.1f ps, hold %.1f ps" $setup $hold]

# mean insertion trimmed at the root
# the chip balances its tree against the published mean insertion delay, and the routed tree
# lands up to 8 ps away from the estimate that built it (5.0 ps early at SS and FF in run t18),
# so the root buffer takes the threshold flavour whose means lie nearest the published ones;
# the flavours share one footprint and pin shapes, so no wire moves
set root [get_cells -of_objects [get_pins -of_objects [get_nets clk_core] -filter "direction == input"]]
if { [llength $root] != 1 || ![regexp {^(.+_ASAP7_75t_)[A-Z]+$} [get_property $root ref_name] -> family] } {
  utl::error FLW 997 "clk_core has no single root buffer to trim"
}
set best {}
foreach flavour {SL L R} {
  if { [get_lib_cells -quiet */$family$flavour] == {} } {
    continue
  }
  replace_cell [get_full_name $root] $family$flavour
  set slow [mean_insertion clk_core func_slow]
  set fast [mean_insertion clk_core func_fast]
  set error [expr { max(abs($slow - $::env(CLOCK_MEAN_SS_PS)), abs($fast - $::env(CLOCK_MEAN_FF_PS))) }]
  utl::info FLW 998 [format "root %s: mean insertion %.1f ps at SS, %.1f ps at FF" $family$flavour $slow $fast]
  if { $best == {} || $error < [lindex $best 1] } {
    set best [list $family$flavour $error]
  }
}
replace_cell [get_full_name $root] [lindex $best 0]
utl::info FLW 999 [format "root buffer %s, %.1f ps at most from the published %s ps at SS and %s ps at FF" \
  [lindex $best 0] [lindex $best 1] $::env(CLOCK_MEAN_SS_PS) $::env(CLOCK_MEAN_FF_PS)]
set setup 1e30
set hold 1e30
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
  set setup [expr { min($setup, [worst_slack -max -corner $scene]) }]
  set hold [expr { min($hold, [worst_slack -min -corner $scene]) }]
}

# the last misses, repaired on the routed database with hold-fix cells alone for hold
if { $setup < $eco_setup_margin || $hold < $eco_hold_margin } {
  set other_buffers {}
  foreach cell [get_lib_cells -quiet {*/BUF* */HB*}] {
    if { [get_name $cell] ni $kit(cells_hold) } {
      lappend other_buffers $cell
    }
  }
  set_dont_use $other_buffers
  repair_routed $eco_setup_margin $eco_hold_margin
  reset_dont_use
  set_dont_use [get_lib_cells -quiet $kit(cells_dont_use_layout)]
  utl::info FLW 994 "router violations left after the repair: [detailed_route_num_drvs]"
  check_placement -verbose
  global_connect
} else {
  utl::info FLW 995 "no repair needed"
}

write_db $::env(LAYOUT_DIR)/route_eco.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LAYOUT_DIR)/route_eco.spef
read_spef $::env(LAYOUT_DIR)/route_eco.spef
read_stage_constraints
foreach corner [lmap scene [get_scenes] { get_name $scene }] {
  report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/route_eco_${corner}_hold.rpt
}
report_stage_margins eco
