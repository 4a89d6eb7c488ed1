# router options for the stage scripts

# the tree builder spends skew on timing unless a bound is given
set cts_tool_options {-max_skew 25 -no_inverters}

# repair_design leaves nets of ports under case analysis alone unless asked, and scan_en is one
set repair_design_tool_options {-case_ports}

# the tree's upper nets, those with its spacing rule, held to the given layers in global routing
# and in every estimate; the detailed router lays them there anyway, and left free the global
# router put two thirds of their length on M4 and M5, whose resistance is 1.6 times higher
proc hold_clock_trunks { layers } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] == "CLOCK" && [$net getNonDefaultRule] != "NULL" } {
      lappend nets [sta::find_net [$net getName]]
    }
  }
  if { $nets != {} } {
    set_net_routing -layers $layers $nets
  }
  return [llength $nets]
}

# timing repair on the routed block, on extracted wires; it routes and extracts again each round
# and takes back a round that makes timing worse
proc repair_routed { setup_margin hold_margin } {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -skip_layers
}
