source $::env(FLOW_DIR)/load.tcl

set database $::env(RC_DATABASE)
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach table $::env(RC_TABLES) {
  source $table
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_HOOKS)/stages.tcl
hold_clock_trunks $::env(CLK_TRUNK_LAYERS)

set out $::env(RC_OUT)
set mode $::env(RC_PARASITICS)
file mkdir $out

# what was measured, for the check to compare
set stream [open $out/source_$mode.txt w]
puts $stream "database [file normalize $database] [file size $database] [file mtime $database]"
foreach table $::env(RC_TABLES) {
  set table_stream [open $table r]
  puts $stream "table [file normalize $table]"
  puts -nonewline $stream [read $table_stream]
  close $table_stream
}
close $stream

# the two parasitics run in separate sessions, because an estimate made after
# an extraction in the same session can follow the extraction rules instead of
# the layer table
if {$mode eq "extracted"} {
  extract_parasitics -ext_model_file $::env(RC_RULES) {*}$::env(RC_EXTRACT_ARGS)
  write_spef $out/extracted.spef
  read_spef $out/extracted.spef
} elseif {$mode eq "estimated"} {
  global_route -allow_congestion
  report_wire_length -net [get_nets *] -global_route -detailed_route -verbose \
    -file $out/wire_length.txt
  estimate_parasitics -global_routing -spef_file $out/estimated.spef
} else {
  error "RC_PARASITICS must be extracted or estimated, not $mode"
}

# worst setup endpoints, chosen under extraction
set endpoints_file $out/endpoints.txt
if {$mode eq "extracted"} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack \
                  -group_path_count $::env(RC_PATHS) -endpoint_path_count 1] {
    lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  # an endpoint can head one path in each group (a crossing's max delay and its own clock)
  set seen {}
  set unique {}
  foreach end [lsort -real -index 0 $ends] {
    if { [dict exists $seen [lindex $end 1]] } {
      continue
    }
    dict set seen [lindex $end 1] 1
    lappend unique $end
  }
  set ends [lrange $unique 0 [expr {$::env(RC_PATHS) - 1}]]
  set stream [open $endpoints_file w]
  foreach end $ends {
    puts $stream [lindex $end 1]
  }
  close $stream
}

# data arrival at each endpoint, with propagated clocks
set stream [open $endpoints_file r]
set names [split [string trim [read $stream]] "\n"]
close $stream
set stream [open $out/arrivals_$mode.csv w]
puts $stream "endpoint,arrival,slack"
foreach name $names {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "endpoint $name not found"
  }
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no setup path to $name"
  }
  set path [lindex $paths 0]
  foreach other $paths {
    if {[get_property $other slack] < [get_property $path slack]} {
      set path $other
    }
  }
  puts $stream "$name,[get_property $path arrival],[get_property $path slack]"
}
close $stream
