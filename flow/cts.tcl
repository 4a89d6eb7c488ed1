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

read_db $::env(LAYOUT_DIR)/place_detailed.odb
define_stage_scenes
read_stage_constraints
source $::env(SET_RC_TCL)
set_dont_use [get_lib_cells -quiet $kit(cells_dont_use_layout)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_HOOKS)/stages.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

proc worst_slack_to { pins } {
  set worst 1e30
  foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc iterm_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# enable registers beside their gates
set gate_pitch [expr { round(0.54 * $dbu) }]
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set register [driver_of [[$inst findITerm ENA] getNet]]
  for { set depth 0 } { $depth < 4 && $register != "NULL" } { incr depth } {
    if { [get_property [get_cells [$register getName]] is_sequential] } {
      break
    }
    set register [driver_of [[$register findITerm A] getNet]]
  }
  if { $register == "NULL" || ![get_property [get_cells [$register getName]] is_sequential] } {
    utl::error FLW 971 "[$inst getName]: no enable register found behind ENA"
  }
  lassign [$inst getLocation] gate_x gate_y
  lassign [$register getLocation] register_x register_y
  set distance [expr { (abs($gate_x - $register_x) + abs($gate_y - $register_y)) / double($dbu) }]
  if { $distance > 5.0 } {
    $register setLocation [expr { $gate_x + $gate_pitch }] $gate_y
    utl::info FLW 972 "[$register getName] moved beside [$inst getName] from [format %.1f $distance] um"
  } else {
    utl::info FLW 973 "[$register getName] lies [format %.1f $distance] um from [$inst getName]"
  }
}
detailed_placement

# macro clock pins off their nets
# the tree would give the macros its full insertion delay, which widens the hold window at their
# inputs, so they are taken off before it is built and hung on it afterwards
estimate_parasitics -placement
set macro_clocks {}
foreach entry [macro_clock_pins] {
  lassign $entry iterm inputs launch
  lappend macro_clocks [list $iterm [$iterm getNet] $inputs $launch [worst_slack_to $inputs]]
  $iterm disconnect
}
utl::info FLW 975 "[llength $macro_clocks] macro clock pins taken off their nets for the tree"

# clock tree
set_wire_rc -clock -layer M5
set cluster_options {}
if { [info exists ::env(CTS_CLUSTER_SIZE)] } {
  lappend cluster_options -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
if { [info exists ::env(CTS_CLUSTER_DIAMETER)] } {
  lappend cluster_options -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -apply_ndr $::env(CTS_APPLY_NDR) {*}$cluster_options \
  {*}$cts_tool_options
report_cts -out_file $reports/cts_tree.rpt
utl::info FLW 978 "[hold_clock_trunks $::env(CLK_TRUNK_LAYERS)] clock trunk nets on $::env(CLK_TRUNK_LAYERS)"
estimate_parasitics -placement

# macro clock branches
# each macro clock pin gets two buffers of its own on the subtree of its gate: one at the tree net
# drives the wire, the other at the macro drives the pin, because a macro pin loads a net like
# fifty registers and a long wire on an upper net would slow every register below it
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set hookups {}
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root inputs launch setup
  set buffer [odb::dbInst_create $block $macro_buffer macro_clkbuf_$index]
  set repeater [odb::dbInst_create $block $macro_buffer macro_clkrep_$index]
  set wire [odb::dbNet_create $block macro_clknet_$index]
  set net [odb::dbNet_create $block macro_clkpin_$index]
  $wire setSigType CLOCK
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $wire
  [$repeater findITerm A] connect $wire
  [$repeater findITerm Y] connect $net
  $iterm connect $net
  $repeater setLocation {*}[iterm_xy $iterm]
  $repeater setPlacementStatus PLACED
  lappend hookups [list $iterm $buffer $root $launch $setup]
  incr index
}

# the pair takes about 40 ps at the slow corner, and the wire between them adds half its own
# resistance times capacitance (0.0017 ps per square micron of length on M5); the net is taken
# whose arrival, with that delay, comes nearest macro_lead ahead of the mean arrival at the
# registers that launch the pin's inputs
proc hook_point { root iterm target buffer_delay } {
  global dbu arrivals wire_delay
  lassign [iterm_xy $iterm] pin_x pin_y
  set best {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    set distance 1e30
    foreach net_iterm [$net getITerms] {
      set inst [$net_iterm getInst]
      if { [string match macro_clk* [$inst getName]] } {
        continue
      }
      lassign [iterm_xy $net_iterm] x y
      set reach [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) }]
      if { $reach < $distance } {
        set distance $reach
        set near [list $x $y]
      }
      if { [$net_iterm isOutputSignal] } {
        set driver $net_iterm
      } elseif { [string match BUF* [[$inst getMaster] getName]] } {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    if { ![dict exists $arrivals [$net getName]] } {
      dict set arrivals [$net getName] [clock_arrival [sta::db_to_sta_pin $driver] func_slow]
    }
    set arrival [expr { [dict get $arrivals [$net getName]] + $buffer_delay + $wire_delay * $distance ** 2 }]
    set gap [expr { abs($arrival - $target) }]
    if { [llength $best] == 0 || $gap < [lindex $best 0] } {
      set best [list $gap $net $distance $near]
    }
  }
  return [lrange $best 1 end]
}

# later passes move only the pairs that miss the lead by over a third, with the pair's delay as
# measured, so that the choice settles; the lead gives way where the macro's input setup is short
set macro_lead 50
set wire_delay 0.0017
set hook_lengths [dict create]
foreach pass {first again again} {
  set arrivals [dict create]
  foreach hookup $hookups {
    lassign $hookup iterm buffer root launch setup
    set launch_mean [mean [lmap name $launch { clock_arrival [get_pins $name] func_slow }]]
    set lead [expr { min($macro_lead, ($setup - $cts_setup_margin) / 2.0) }]
    set input [$buffer findITerm A]
    set buffer_delay 40.0
    if { $pass == "again" } {
      set arrival [clock_arrival [sta::db_to_sta_pin $iterm] func_slow]
      if { abs($launch_mean - $arrival - $lead) <= $lead / 3.0 } {
        continue
      }
      set buffer_delay [expr { $arrival - [clock_arrival [sta::db_to_sta_pin $input] func_slow]
                               - $wire_delay * [dict get $hook_lengths [$buffer getName]] ** 2 }]
      $input disconnect
    }
    set target [expr { $launch_mean - $lead }]
    lassign [hook_point $root $iterm $target $buffer_delay] net distance near
    dict set hook_lengths [$buffer getName] $distance
    $input connect $net
    $buffer setLocation {*}$near
    $buffer setPlacementStatus PLACED
    utl::info FLW 979 [format "%s %s: %s at %.1f ps, %.1f um from the pin, pair %.1f ps, for %.1f ps" $pass \
      [$buffer getName] [$net getName] [dict get $arrivals [$net getName]] $distance $buffer_delay $target]
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach hookup $hookups {
  lassign $hookup iterm buffer root launch setup
  set launch_mean [mean [lmap name $launch { clock_arrival [get_pins $name] func_slow }]]
  utl::info FLW 976 [format "%s/%s: %s from %s, %.1f ps ahead of its registers, input setup slack %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$buffer getName] \
    [[[$buffer findITerm A] getNet] getName] \
    [expr { $launch_mean - [clock_arrival [sta::db_to_sta_pin $iterm] func_slow] }] $setup]
}

# constraints again, port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement
utl::info FLW 977 [format "tree built: setup %.1f ps, hold %.1f ps before repair" [worst_slack -max] [worst_slack -min]]

# limits and setup
detailed_placement
estimate_parasitics -placement
without_holds { repair_design {*}$repair_design_tool_options }
repair_timing -setup -setup_margin $cts_setup_margin

# hold, with the hold-fix cells alone
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
set other_buffers {}
foreach cell [get_lib_cells -quiet {*/BUF* */HB*}] {
  if { [get_name $cell] ni $kit(cells_hold) } {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers
repair_timing -hold -hold_margin $cts_hold_margin

# legalization moves cells, so hold is repaired once more on the legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin
reset_dont_use
set_dont_use [get_lib_cells -quiet $kit(cells_dont_use_layout)]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# clock reports
report_register_clocks
report_macro_clocks $reports/cts_macro_clocks.rpt
set stream [open $reports/cts_clock.rpt w]
foreach clock {clk_core clk_ring} {
  foreach corner [lmap scene [get_scenes] { get_name $scene }] {
    with_output_to_variable latency { report_clock_latency -clock $clock -corner $corner -digits 1 }
    with_output_to_variable skew { report_clock_skew -clock $clock -corner $corner -digits 1 }
    puts $stream "$clock $corner\n$latency\n$skew"
  }
}
close $stream

# hold buffers and flavours
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set slvt_count 0
set cell_count 0
set hold_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  set cell_area [expr { $cell_area + $area }]
  incr cell_count
  if { [string match *_SL [$master getName]] } {
    incr slvt_count
  }
  if { ![dict exists $cells_before [$inst getName]] && [$master getName] in $kit(cells_hold) } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_count
    dict set hold_cells [$inst getName] 1
  }
}
set macro_hold 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    while { $driver != "NULL" && [dict exists $hold_cells [$driver getName]] } {
      incr macro_hold
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
  }
}
utl::info FLW 982 [format "hold buffers: %d, %.1f um2, %.2f%% of the cell area; %d in front of macro inputs" \
  $hold_count $hold_area [expr { 100.0 * $hold_area / $cell_area }] $macro_hold]
utl::info FLW 983 [format "SLVT cells: %d of %d instances, %.1f%%" $slvt_count $cell_count \
  [expr { 100.0 * $slvt_count / $cell_count }]]

foreach corner [lmap scene [get_scenes] { get_name $scene }] {
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/cts_${corner}_setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/cts_${corner}_hold.rpt
}
report_design_area
report_stage_margins cts

write_db $::env(LAYOUT_DIR)/cts.odb
write_def $::env(LAYOUT_DIR)/cts.def
