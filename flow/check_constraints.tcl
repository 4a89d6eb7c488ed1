# every timing endpoint constrained
set report $::env(LAYOUT_DIR)/reports/check_setup.rpt
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set listed [lrange [split [read $stream] "\n"] 1 end]
close $stream

# check_setup also lists ends that only a set_max_delay bounds, so each is looked at again
set unconstrained {}
foreach name $listed {
  set name [string trim $name]
  if { $name == "" } {
    continue
  }
  set end [expr { [string first / $name] >= 0 ? [get_pins $name] : [get_ports $name] }]
  if { [llength [find_timing_paths -to $end -path_delay max]] == 0 } {
    lappend unconstrained $name
  }
}
if { [llength $unconstrained] > 0 } {
  foreach name [lrange $unconstrained 0 19] {
    utl::warn FLW 950 "unconstrained endpoint $name"
  }
  utl::error FLW 951 "[llength $unconstrained] unconstrained endpoints"
}
utl::info FLW 952 "every endpoint is constrained ([llength $listed] bounded by a path delay alone)"
