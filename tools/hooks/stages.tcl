# router options for the stage scripts

# the tree builder spends skew on timing unless a bound is given
set cts_tool_options {-max_skew 25 -no_inverters}

# repair_design leaves nets of ports under case analysis alone unless asked, and scan_en is one
set repair_design_tool_options {-case_ports}

# the tree's upper nets, those with its spacing rule and those that feed only tree cells, held
# to the given layers in global routing and in every estimate; the detailed router lays them
# there anyway, and left free the global router put most of their length on M3 to M5
proc hold_clock_trunks { layers } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set upper [expr { [$net getNonDefaultRule] != "NULL" }]
    if { !$upper } {
      set upper 1
      set loads 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        incr loads
        set inst [sta::find_instance [[$iterm getInst] getName]]
        if { ![get_property $inst is_buffer] && ![get_property $inst is_inverter] \
               && ![get_property $inst is_clock_gate] } {
          set upper 0
          break
        }
      }
      if { $loads == 0 } {
        set upper 0
      }
    }
    if { $upper } {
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
