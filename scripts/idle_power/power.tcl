# standard-cell power of the block over the idle and full-load windows of the workload run
source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
foreach lib [concat $kit(libs_tt) $kit(macro_libs)] {
  read_liberty $lib
}
if {[string match *.def $::env(DESIGN)]} {
  read_def $::env(DESIGN)
} else {
  read_verilog $::env(DESIGN)
  link_design blm
}
read_sdc $::env(SDC_FILE)
puts [format "CLOCK clk_core period_ps %.3f" \
  [expr { [get_property [get_clocks clk_core] period] * [sta::unit_scale time] * 1e12 }]]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $kit(set_rc)
  estimate_parasitics -placement
}

# each window replaces the activity of every net, so the windows are read one after the other
foreach window {idle load} {
  read_vcd -scope $::env(VCD_SCOPE) $::env(VCD_[string toupper $window])
  puts "WINDOW $window"
  report_activity_annotation
  report_power -digits 6
}
