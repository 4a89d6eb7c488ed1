source $::env(FLOW_DIR)/margins.tcl
source $::env(KIT_TCL)
set_thread_count $::env(THREADS)
set step $::env(ROUTE_STEP)

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
foreach lib [concat $kit(libs_ss) $kit(libs_ff) $kit(macro_libs)] {
  read_liberty $lib
}

if { $step == "global" } {
  read_db $::env(LAYOUT_DIR)/cts.odb
} else {
  read_db $::env(LAYOUT_DIR)/route_global.odb
}
define_stage_scenes
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells -quiet $kit(cells_dont_use_layout)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
source $::env(FLOW_HOOKS)/stages.tcl
utl::info FLW 988 "[hold_clock_trunks $::env(CLK_TRUNK_LAYERS)] clock trunk nets on $::env(CLK_TRUNK_LAYERS)"

set block [ord::get_db_block]
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# no routing along the die's margin
# wires along the strip between the rows and the die's edge have no neighbours, so extraction
# reads them at half the capacitance of the layer's value, and estimates of the port paths that
# use them come out far too slow (run r07); the strips are blocked for the layers that run along
# them, with a gap at each pin for its access and a layer spacing clear of the rows
proc margin_blockages { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr { round(0.3 * $dbu) }]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

  # pin spans along each edge
  foreach edge {bottom top left right} {
    set pins($edge) {}
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if { [$box yMin] <= [$die yMin] } {
        lappend pins(bottom) [list [expr { [$box xMin] - $gap }] [expr { [$box xMax] + $gap }]]
      } elseif { [$box yMax] >= [$die yMax] } {
        lappend pins(top) [list [expr { [$box xMin] - $gap }] [expr { [$box xMax] + $gap }]]
      } elseif { [$box xMin] <= [$die xMin] } {
        lappend pins(left) [list [expr { [$box yMin] - $gap }] [expr { [$box yMax] + $gap }]]
      } elseif { [$box xMax] >= [$die xMax] } {
        lappend pins(right) [list [expr { [$box yMin] - $gap }] [expr { [$box yMax] + $gap }]]
      }
    }
  }

  set count 0
  foreach layer [$tech getLayers] {
    if { [$layer getType] != "ROUTING" || [$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high } {
      continue
    }
    set clear [$layer getSpacing]
    if { [$layer getDirection] == "HORIZONTAL" } {
      set strips [list bottom [list [$die yMin] [expr { [$core yMin] - $clear }]] \
                       top [list [expr { [$core yMax] + $clear }] [$die yMax]]]
      set along [list [$die xMin] [$die xMax]]
    } else {
      set strips [list left [list [$die xMin] [expr { [$core xMin] - $clear }]] \
                       right [list [expr { [$core xMax] + $clear }] [$die xMax]]]
      set along [list [$die yMin] [$die yMax]]
    }
    foreach {edge across} $strips {
      lassign $across across_low across_high
      set from [lindex $along 0]
      foreach span [concat [lsort -integer -index 0 $pins($edge)] [list [list [lindex $along 1] [lindex $along 1]]]] {
        lassign $span span_low span_high
        if { $span_low > $from } {
          if { $edge in {bottom top} } {
            odb::dbObstruction_create $block $layer $from $across_low $span_low $across_high
          } else {
            odb::dbObstruction_create $block $layer $across_low $from $across_high $span_low
          }
          incr count
        }
        set from [expr { max($from, $span_high) }]
      }
    }
  }
  return $count
}

# global routes, no overflow allowed
proc route_globally { } {
  global reports step
  global_route -congestion_report_file $reports/${step}_congestion.rpt -verbose
}

# constraints after the wire estimate: each port counts from the register nearest the mean
# arrival, and that register must be chosen on wire delays, as sign-off chooses it
if { $step == "global" } {
  utl::info FLW 984 "[margin_blockages] routing blockages along the die's margin"
}
route_globally
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_stage_constraints

if { $step == "global" } {
  utl::info FLW 985 [format "global routes: setup %.1f ps, hold %.1f ps before repair" [worst_slack -max] [worst_slack -min]]

  # repair on the global routes, hold with the hold-fix cells alone
  without_holds { repair_design {*}$repair_design_tool_options }
  repair_timing -setup -setup_margin $groute_setup_margin
  set other_buffers {}
  foreach cell [get_lib_cells -quiet {*/BUF* */HB*}] {
    if { [get_name $cell] ni $kit(cells_hold) } {
      lappend other_buffers $cell
    }
  }
  set_dont_use $other_buffers
  repair_timing -hold -hold_margin $groute_hold_margin
  reset_dont_use
  set_dont_use [get_lib_cells -quiet $kit(cells_dont_use_layout)]

  # output paths held to a slew limit
  # a weak cell on a long net between a register and an output port read up to 19 ps late under
  # the estimate after detailed routing (run r20, tri_data[433] and tri_valid), so each such cell
  # is sized up, one size at a time, until its slew at SS is within OUTPUT_PATH_SLEW_PS
  set resized 0
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -flat -only_cells] {
      if { [get_property $cell is_sequential] } {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if { $inst == "NULL" || [$inst isDoNotTouch] } {
        continue
      }
      foreach step {1 2 3 4} {
        set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
        if { [get_property $output slew_max] <= $::env(OUTPUT_PATH_SLEW_PS) } {
          break
        }
        set master [[$inst getMaster] getName]
        if { ![regexp {^([A-Z0-9]+)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> family size fast flavour] } {
          break
        }
        set larger {}
        foreach candidate [get_lib_cells -quiet */${family}x*_$flavour] {
          set name [get_name $candidate]
          if { [regexp "^${family}x(\\d+)f?_$flavour\$" $name -> candidate_size] && $candidate_size > $size
               && $name ni $kit(cells_dont_use_layout) && ($larger == {} || $candidate_size < [lindex $larger 0]) } {
            set larger [list $candidate_size $name]
          }
        }
        if { $larger == {} } {
          break
        }
        replace_cell [get_full_name $cell] [lindex $larger 1]
        incr resized
      }
    }
  }
  utl::info FLW 996 "$resized cells on output paths sized up to $::env(OUTPUT_PATH_SLEW_PS) ps of slew"

  # A register keeps its size, so where one drives a long net toward an output port, a buffer
  # beside it takes the net (OUTPUT_PATH_REGISTER_REACH_UM, unset for blm). In the derivative's
  # run r33 the x1 head register behind tri_data[429] drove 51 um of detailed route and read
  # 7.45% late under extraction. Scan inputs stay on the register's own net.
  if { [info exists ::env(OUTPUT_PATH_REGISTER_REACH_UM)] && $::env(OUTPUT_PATH_REGISTER_REACH_UM) != "" } {
    set reach [expr { $::env(OUTPUT_PATH_REGISTER_REACH_UM) * [$block getDbUnitsPerMicron] }]
    set buffered 0
    set seen {}
    foreach port [all_outputs] {
      foreach cell [get_fanin -to $port -flat -only_cells] {
        if { ![get_property $cell is_sequential] } {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if { $inst == "NULL" || [$inst getName] in $seen } {
          continue
        }
        lappend seen [$inst getName]
        set output [$inst findITerm QN]
        if { $output == "NULL" || [$output getNet] == "NULL" } {
          continue
        }
        set net [$output getNet]
        lassign [$inst getLocation] x y
        set loads {}
        set far 0
        foreach iterm [$net getITerms] {
          if { [$iterm isOutputSignal] || [[$iterm getMTerm] getName] == "SI" } {
            continue
          }
          lassign [[$iterm getInst] getLocation] load_x load_y
          set far [expr { max($far, abs($load_x - $x) + abs($load_y - $y)) }]
          lappend loads [get_pins "[get_full_name [sta::find_instance [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
        }
        if { $far <= $reach || $loads == {} } {
          continue
        }
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $::env(OUTPUT_PATH_REGISTER_BUFFER) -load_pins $loads \
          -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] -buffer_name output_reach
        incr buffered
      }
    }
    utl::info FLW 967 "$buffered registers on output paths given a buffer beside them"
  }

  # legalized cells, routes redone
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/${step}_congestion.rpt
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing

  # Legalizing the sized cells can take a fraction of a picosecond off a hold path that the
  # repair left at its margin (14.96 ps against 15 in a trial of the derivative). Hold is then
  # repaired once more; a block whose hold still stands at the margin is left as it is.
  set hold_after 1e30
  foreach corner [lmap scene [get_scenes] { get_name $scene }] {
    set hold_after [expr { min($hold_after, [worst_slack -min -corner $corner]) }]
  }
  if { $hold_after < $groute_hold_margin } {
    utl::info FLW 981 [format "hold %.2f ps after legalization, repaired again" $hold_after]
    set_dont_use $other_buffers
    repair_timing -hold -hold_margin $groute_hold_margin
    reset_dont_use
    set_dont_use [get_lib_cells -quiet $kit(cells_dont_use_layout)]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/${step}_congestion.rpt
    check_placement -verbose
    global_connect
    estimate_parasitics -global_routing
  }

  # antennas; ASAP7 has no rules, so nothing is expected
  check_antennas -report_file $reports/route_global_antennas.rpt

  foreach corner [lmap scene [get_scenes] { get_name $scene }] {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > $reports/route_global_${corner}_setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > $reports/route_global_${corner}_hold.rpt
  }
  report_design_area
  report_stage_margins groute

  write_db $::env(LAYOUT_DIR)/route_global.odb
  write_def $::env(LAYOUT_DIR)/route_global.def
} else {
  # M5 kept off the macro pins
  # the stream buffers' pins are tiny M4 squares 24 nm from the ends of the macro's own supply
  # stripes; where an M5 track runs over one, the router drops a via into it whose M4 enclosure
  # reaches the stripe, so M5 is blocked over every macro pin while routing and the pins are
  # entered along M4
  set dbu [$block getDbUnitsPerMicron]
  set m5 [[ord::get_db_tech] findLayer M5]
  set reach [expr { round(0.024 * $dbu) }]
  set keepouts {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND} } {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if { [[$box getTechLayer] getName] != "M4" } {
            continue
          }
          set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          $transform apply $rect
          lappend keepouts [odb::dbObstruction_create $block $m5 \
            [expr { [$rect xMin] - $reach }] [expr { [$rect yMin] - $reach }] \
            [expr { [$rect xMax] + $reach }] [expr { [$rect yMax] + $reach }]]
        }
      }
    }
  }
  utl::info FLW 986 "M5 kept off [llength $keepouts] macro pins for detailed routing"

  # detailed routes
  detailed_route -output_drc $reports/route_detailed_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }

  # margin blockages off the finished block, so that its abstract shows none
  set core [$block getCoreArea]
  set margins 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] ||
         [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax] } {
      odb::dbObstruction_destroy $obstruction
      incr margins
    }
  }
  utl::info FLW 989 "$margins margin blockages removed after detailed routing"
  utl::info FLW 987 "router violations left: [detailed_route_num_drvs]"
  check_antennas -report_file $reports/route_detailed_antennas.rpt
  global_connect

  # database and DEF before extraction, which drops the router's patches
  write_db $::env(LAYOUT_DIR)/route_detailed.odb
  write_def $::env(LAYOUT_DIR)/route_detailed.def

  # extracted timing
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(LAYOUT_DIR)/route_detailed.spef
  read_spef $::env(LAYOUT_DIR)/route_detailed.spef
  foreach corner [lmap scene [get_scenes] { get_name $scene }] {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > $reports/route_detailed_${corner}_setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > $reports/route_detailed_${corner}_hold.rpt
  }
  report_wire_length -summary -detailed_route
  report_stage_margins route
}
