source $::env(ABSTRACT_KIT)
set corner $::env(ABSTRACT_CORNER)

# one corner a session, as with several loaded the paths mix corners
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
foreach lib [concat $kit(libs_$corner) $kit(macro_libs)] {
  read_liberty $lib
}
read_verilog $::env(ABSTRACT_NETLIST)
link_design blm
read_spef $::env(ABSTRACT_SPEF)
# propagated clocks, as the timing views had them
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)

# inputs
set out [open $::env(ABSTRACT_OUT) w]
foreach {kind file} [list netlist $::env(ABSTRACT_NETLIST) parasitics $::env(ABSTRACT_SPEF) constraints $::env(ABSTRACT_SDC)] {
  puts $out "input $kind [file normalize $file]"
}
foreach lib $kit(macro_libs) {
  puts $out "input macro_library [file normalize $lib]"
}

proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }
proc ff {farads} { format %.3f [expr {$farads * 1e15}] }
proc slew {pin edge} { ps [sta::time_ui_sta [get_property $pin slew_max_$edge]] }

# clocks
foreach clock [all_clocks] {
  set source [get_full_name [lindex [$clock sources] 0]]
  lassign [$clock waveform] rise fall
  puts $out "clock [get_name $clock] $source [ps [$clock period]] [ps $rise]"
  set clock_of_port($source) [get_name $clock]
}
foreach source [array names clock_of_port] {
  set pin [sta::get_port_pin [get_ports $source]]
  puts $out "slew $source [slew $pin rise] [slew $pin fall]"
}

# A path from a port is read as if the port had an input delay of 0 against the ideal clock edge,
# which is what a setup or hold arc of the abstract stands for. The SDC's own delay (with its
# reference pin) moves the port's arrival only, so it drops out of the path delay d = end - start.
# A setup check holds while start + d <= required, so the latest arrival that still meets it is
# required - crpr - d, the crpr credit taken out because an ideal launch shares no clock path with
# the capture. Against the capture edge E this is a setup constraint of E - (required - crpr - d).
# A hold check holds while start + d >= required, so the earliest change that still meets it is
# required + crpr - d, and the hold constraint is that time less the capture edge.
proc path_line {out kind port end} {
  set points [$end points]
  set start [lindex $points 0]
  if {[get_full_name [$start pin]] ne $port} {
    error "$kind path from $port starts at [get_full_name [$start pin]]"
  }
  set type [expr {[$end is_check] ? "check" : [$end is_path_delay] ? "path_delay" : [$end is_output_delay] ? "output_delay" : "other"}]
  set target [$end target_clk]
  set target_name [expr {$target eq "NULL" ? "none" : [get_name $target]}]
  set end_cell [get_cells -quiet -of_objects [$end pin]]
  set cell [expr {$end_cell eq "" ? "port" : [get_property $end_cell ref_name]}]
  puts $out "$kind $port $type $target_name [ps [$end target_clk_time]] [ps [$end data_required_time]]\
    [ps [$end crpr]] [ps [$start arrival]] [ps [$end data_arrival_time]] [get_full_name [$end pin]] $cell"
}

# the output's data arrival with 0 output delay, against the launching edge
proc output_line {out kind port end} {
  set launch [$end source_clk]
  set launch_name [expr {$launch eq "NULL" ? "none" : [get_name $launch]}]
  set start_pin [$end startpoint]
  set start_cell [get_cells -quiet -of_objects $start_pin]
  set cell [expr {$start_cell eq "" ? "port" : [get_property $start_cell ref_name]}]
  puts $out "$kind $port [expr {[$end is_output_delay] ? "output_delay" : "other"}] $launch_name\
    [ps [$end data_arrival_time]] [get_full_name $start_pin] $cell"
}

# ports, with the slews and loads that the abstract is looked up at
set inputs {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[info exists clock_of_port($name)]} continue
  set direction [get_property $port direction]
  set pin [sta::get_port_pin $port]
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]
  set use [expr {[sta::pin_sim_logic_value $pin] in {0 1} ? "constant" : [llength $loads] ? "connected" : "unconnected"}]
  puts $out "port $name $direction $use"
  if {$direction eq "input"} {
    puts $out "slew $name [slew $pin rise] [slew $pin fall]"
    lappend inputs $port
  } else {
    puts $out "load $name [ff [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]"
    lappend outputs $port
  }
}

# The paths as constrained, then without the clock uncertainty, then also without the derates.
# The last two passes only split the differences from the abstract into their causes.
set passes {
  constrained {}
  no_uncertainty {set_clock_uncertainty -setup 0 [all_clocks]; set_clock_uncertainty -hold 0 [all_clocks]}
  no_derate {unset_timing_derate}
}
foreach {pass change} $passes {
  eval $change
  puts $out "pass $pass"
  foreach port $inputs {
    set name [get_full_name $port]
    foreach {kind side} {setup max hold min} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1]
      if {![llength $ends]} { puts $out "none $kind $name" }
      foreach end $ends { path_line $out $kind $name $end }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach {kind side} {late max early min} {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
      if {![llength $ends]} { puts $out "none $kind $name" }
      foreach end $ends { output_line $out $kind $name $end }
    }
  }
}
puts $out "end"
close $out
