source $::env(KIT_TCL)
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set views $::env(VIEWS_DIR)

# one corner a session: with several loaded, a view takes the slow clock-to-output for every corner
set corners {ss libs_ss tt libs_tt ff libs_ff}
set libraries [expr { [dict exists $corners $view] ? [dict get $corners $view] : "libs_ss" }]

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
foreach lib [concat $kit($libraries) $kit(macro_libs)] {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/final.odb

switch $view {
  abstract {
    write_abstract_lef -bloat_occupied_layers $views/blm.lef
    set fillers {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if { [string match FILLER* [$master getName]] } {
          lappend fillers [$master getName]
        }
      }
    }
    write_verilog -remove_cells $fillers $views/blm.v
  }
  func -
  shift {
    # the mode's constraints as the tree resolves them, on the extracted wires
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/blm_$view.spef
    read_spef $views/blm_$view.spef
    file delete $views/blm_$view.spef
    set ::clock_tree_built 1
    read_sdc $::env(MODE_SDC)
    write_sdc $views/blm_$view.sdc
  }
  default {
    # timing view and parasitics of one corner; the constraints come without the driving cell
    # of the ports, which the model would otherwise count into every arc
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/blm_$view.spef
    read_spef $views/blm_$view.spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    write_timing_model -library_name blm_$view $views/blm_$view.lib
  }
}
