# worst slack and failing endpoints of each path class, setup and hold at SS and FF, on a
# stage's database: placed blocks on estimated wires with ideal clocks, finished blocks on their
# extracted parasitics, other stages on their global routes with the tree propagated
source $::env(KIT_TCL)
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/margins.tcl

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
foreach lib [concat $kit(libs_ss) $kit(libs_ff) $kit(macro_libs)] {
  read_liberty $lib
}
read_db $::env(CLASS_DATABASE)
define_stage_scenes
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5

set stage $::env(CLASS_STAGE)
if { $stage == "place" } {
  estimate_parasitics -placement
} elseif { $stage == "final" } {
  read_spef [file rootname $::env(CLASS_DATABASE)].spef
  set ::clock_tree_built 1
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  global_route
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
}
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode func

# the class of a path, from its start and end
proc port_class { name } {
  foreach {pattern class} {axi_* AXI job_* tile-job tri_* triangle-setup ring_* ring scan_* scan rst_* reset} {
    if { [string match $pattern $name] } {
      return $class
    }
  }
  return other-port
}

proc is_macro { pin } {
  set inst [get_property $pin instance]
  return [expr { $inst != "" && [string match fake* [get_property $inst ref_name]] }]
}

proc path_class { path } {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set from [get_full_name $start]
  set to [get_full_name $end]
  if { [get_property $start is_port] } {
    return "[port_class $from] input"
  }
  if { [get_property $end is_port] } {
    return "[port_class $to] output"
  }
  if { [is_macro $start] } {
    return "SRAM read"
  }
  if { [is_macro $end] } {
    return "SRAM write"
  }
  if { [string match *u_gate.enabled* $to] } {
    return "clock-gate enable"
  }
  foreach {pattern class} {u_merge.* "merge node" u_tags.* "tag lookup" u_crossbar.* crossbar} {
    if { [string match $pattern $to] } {
      return $class
    }
  }
  return "other register"
}

set output [open $::env(CLASS_REPORT) w]
puts $output "# stage=$stage database=[file tail $::env(CLASS_DATABASE)] period_ps=[get_property [get_clocks clk_core] period]"
puts $output "check\tcorner\tclass\tworst_ps\tfailing\tendpoints\tworst_endpoint"
foreach {check side} {setup max hold min} {
  foreach {corner scene} {SS func_slow FF func_fast} {
    array unset worst
    array unset failing
    array unset count
    array unset where
    set paths [find_timing_paths -path_delay $side -scene $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $::env(CLASS_SLACK_PS) -sort_by_slack]
    foreach path $paths {
      set class [path_class $path]
      set slack [get_property $path slack]
      if { ![info exists worst($class)] || $slack < $worst($class) } {
        set worst($class) $slack
        set where($class) [get_full_name [get_property $path endpoint]]
      }
      incr count($class)
      if { $slack < 0 } {
        incr failing($class)
      }
    }
    foreach class [lsort [array names worst]] {
      puts $output [format "%s\t%s\t%s\t%.1f\t%d\t%d\t%s" $check $corner $class $worst($class) \
        [expr { [info exists failing($class)] ? $failing($class) : 0 }] $count($class) $where($class)]
    }
    utl::info FLW 980 [format "%s %s: %d endpoints within %s ps" $check $corner [llength $paths] $::env(CLASS_SLACK_PS)]
  }
}
close $output
