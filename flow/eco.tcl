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

# mean insertion trimmed on the clock trunk
# the chip balances its tree against the published mean insertion delay, and the routed tree
# lands up to 8 ps away from the estimate that built it (5.0 ps early at SS and FF in run t18);
# a new netlist moves it by up to 15 ps more (12.3 ps early with only the root to trim, t20).
# The trunk is the buffers that every register's clock passes, level by level from the port (up
# to three levels); each level takes the threshold flavour of the combination whose means lie
# nearest the published ones. A level's cells change together, so the skew below it stays; the
# flavours share one footprint and pin shapes, so no wire moves.
proc trunk_levels { net depth } {
  set levels {}
  set nets [list $net]
  while { [llength $levels] < $depth } {
    set cells {}
    set next {}
    foreach level_net $nets {
      foreach pin [get_pins -quiet -of_objects $level_net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if { [string match macro_clk* [get_full_name $cell]]
             || ![regexp {^BUF.*_ASAP7_75t_[A-Z]+$} [get_property $cell ref_name]] } {
          return $levels
        }
        lappend cells $cell
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    if { [llength $cells] == 0 } {
      return $levels
    }
    lappend levels $cells
    set nets $next
  }
  return $levels
}

proc set_level_flavour { cells flavour } {
  foreach cell $cells {
    regexp {^(.+_ASAP7_75t_)[A-Z]+$} [get_property $cell ref_name] -> family
    replace_cell [get_full_name $cell] $family$flavour
  }
}

set levels [trunk_levels [get_nets clk_core] 3]
if { [llength $levels] == 0 } {
  utl::error FLW 997 "clk_core has no trunk buffer to trim"
}
set flavours {SL L R}
set combinations {{}}
foreach cells $levels {
  set longer {}
  foreach combination $combinations {
    foreach flavour $flavours {
      lappend longer [concat $combination [list $flavour]]
    }
  }
  set combinations $longer
}
set best {}
foreach combination $combinations {
  foreach cells $levels flavour $combination {
    set_level_flavour $cells $flavour
  }
  set slow [mean_insertion clk_core func_slow]
  set fast [mean_insertion clk_core func_fast]
  set error [expr { max(abs($slow - $::env(CLOCK_MEAN_SS_PS)), abs($fast - $::env(CLOCK_MEAN_FF_PS))) }]
  utl::info FLW 998 [format "trunk %s: mean insertion %.1f ps at SS, %.1f ps at FF" \
    [join $combination /] $slow $fast]
  if { $best == {} || $error < [lindex $best 1] } {
    set best [list $combination $error]
  }
}
foreach cells $levels flavour [lindex $best 0] {
  set_level_flavour $cells $flavour
}
utl::info FLW 999 [format "trunk of %s (%s), %.1f ps at most from the published %s ps at SS and %s ps at FF" \
  [join [lmap cells $levels { llength $cells }] "+"] [join [lindex $best 0] /] [lindex $best 1] \
  $::env(CLOCK_MEAN_SS_PS) $::env(CLOCK_MEAN_FF_PS)]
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
