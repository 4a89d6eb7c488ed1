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

read_db $::env(LAYOUT_DIR)/route_eco.odb
define_stage_scenes
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# fillers of each flavour in every row; no decap, whose metal can break spacing to routed wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect

# rule and antenna checks
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antennas.rpt

# database, DEF and netlist before extraction, which drops the router's patches
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match FILLER* [$master getName]] } {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $::env(LAYOUT_DIR)/final.v

# hold buffers and flavours
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set slvt_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match FILLER* [$master getName]] } {
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  set cell_area [expr { $cell_area + $area }]
  incr cell_count
  if { [string match *_SL [$master getName]] } {
    incr slvt_count
  }
  if { [string match hold* [$inst getName]] && [$master getName] in $kit(cells_hold) } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_count
  }
}
set macro_hold 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    while { [$iterm isInputSignal] && $net != "NULL" } {
      set driver NULL
      foreach net_iterm [$net getITerms] {
        if { [$net_iterm isOutputSignal] } {
          set driver [$net_iterm getInst]
        }
      }
      if { $driver == "NULL" || ![string match hold* [$driver getName]] } {
        break
      }
      incr macro_hold
      set net [[$driver findITerm A] getNet]
    }
  }
}
utl::info FLW 990 [format "hold buffers: %d, %.1f um2, %.2f%% of the cell area of %.1f um2; %d in front of macro inputs" \
  $hold_count $hold_area [expr { 100.0 * $hold_area / $cell_area }] $cell_area $macro_hold]
utl::info FLW 991 [format "SLVT cells: %d of %d instances, %.1f%%" $slvt_count $cell_count \
  [expr { 100.0 * $slvt_count / $cell_count }]]
report_wire_length -summary -detailed_route

# extracted timing; the constraints come after extraction, as sign-off reads them, so that the
# ports count from the same reference register
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LAYOUT_DIR)/final.spef
read_spef $::env(LAYOUT_DIR)/final.spef
set ::clock_tree_built 1
read_stage_constraints
foreach corner [lmap scene [get_scenes] { get_name $scene }] {
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/final_${corner}_setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/final_${corner}_hold.rpt
}
without_holds {
  report_check_types -max_slew -max_capacitance -violators > $reports/final_limits.rpt
}
set stream [open $reports/final_limits.rpt]
set limit_faults [regexp -all {VIOLATED} [read $stream]]
close $stream
utl::info FLW 992 "slew and capacitance limits, held nets included: $limit_faults pins over"
report_register_clocks
report_macro_clocks $reports/final_macro_clocks.rpt
report_stage_margins final
