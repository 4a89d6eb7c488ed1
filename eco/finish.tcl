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
read_def $::env(ECO_DIR)/spliced.def
define_stage_scenes
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set out $::env(ECO_DIR)
set reports $out/reports
file mkdir $reports

# rule and antenna checks of the spliced wiring
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antennas.rpt

write_db $out/final.odb
write_def $out/final.def
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match FILLER* [$master getName]] } {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $out/final.v
report_wire_length -summary -detailed_route

# extracted timing, as the flow's finished stage reads it
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
read_spef $out/final.spef
set ::clock_tree_built 1
read_stage_constraints
foreach corner [lmap scene [get_scenes] { get_name $scene }] {
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/final_${corner}_setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/final_${corner}_hold.rpt
}

# the new paths: into first_of_tile, from it to the port, and the ring reads of ID
set new_paths [open $reports/eco_paths.rpt w]
set endpoints [list first_of_tile_in [get_pins {u_assembly.head\[433\]$_DFFE_PP_/D}] \
  first_of_tile_out [get_ports {tri_data[433]}] \
  id_bit0 [get_pins {u_ring.ring_out_data\[0\]$_DFF_P_/D}] \
  id_bit1 [get_pins {u_ring.ring_out_data\[1\]$_DFF_P_/D}]]
foreach corner [lmap scene [get_scenes] { get_name $scene }] {
  foreach {label endpoint} $endpoints {
    foreach delay {max min} {
      set text [with_output_to_variable report {
        report_checks -path_delay $delay -corner $corner -to $endpoint -fields {slew cap fanout} -digits 1
      }]
      puts $new_paths "== $label $delay $corner"
      puts $new_paths $report
    }
  }
}
close $new_paths
without_holds {
  report_check_types -max_slew -max_capacitance -violators > $reports/final_limits.rpt
}
set stream [open $reports/final_limits.rpt]
set limit_faults [regexp -all {VIOLATED} [read $stream]]
close $stream
utl::info FLW 992 "slew and capacitance limits, held nets included: $limit_faults pins over"
report_register_clocks
report_stage_margins final
