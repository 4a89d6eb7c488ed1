# SYNTH_DEFINES="NAME=VALUE .." gatesyn tools/synth.tcl KIT_TCL OUT_DIR SDC RTL_FILES..

lassign $argv kit_tcl out sdc
set rtl [lrange $argv 3 end]
source $kit_tcl
file mkdir $out

set_thread_count 4

# libraries, slow corner first for the units, macros last
read_liberty $kit(libs_ss)
read_liberty $kit(macro_libs)
read_lef $kit(tech_lef)
read_lef $kit(cell_lefs)
read_lef $kit(macro_lefs)
flow_source $kit(set_rc)

# usable cells
proc cells_of {name} {
  global kit
  set stream [open [file join $kit(root) cells $name.txt]]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  return $names
}
set_dont_use *
unset_dont_use [concat [cells_of synth_cells] [cells_of reset_sync] fakeregfile_128x64 fakeram_256x128]

# registers stay by name and polarity, so the RTL checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design, with the defines of its design file (SYNTH_DEFINES, NAME=VALUE each)
set define_options {}
foreach define [split [string trim [expr { [info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : "" }]]] {
  if { $define != "" } {
    lappend define_options -define $define
  }
}
read_rtl -top blm {*}$define_options {*}$rtl
link_design
read_sdc -read_dir /opt/signoff $sdc

# the clock gates are instantiated, and stay even where an enable looks constant
set_dont_touch [get_cells -hierarchical *u_icg]

# high effort: at 1.000 ns the medium build came out 1.3% larger in cell area than the netlist
# that the outline was frozen for (starting utilization 52.7% against 52% +/- 0.6%); high keeps
# the better of a high and a medium build
synthesize -effort high -stages [file join $out stages]

# results
report_results > [file join $out results.rpt]
report_cell_usage -flat > [file join $out cells.rpt]
report_design_area > [file join $out area.rpt]
report_checks -path_count 10 -format end > [file join $out paths.rpt]
report_checks -path_count 10 >> [file join $out paths.rpt]
report_estimate > [file join $out estimate.rpt]
write_register_record [file join $out registers.tsv]
write_netlist [file join $out blm.v]
