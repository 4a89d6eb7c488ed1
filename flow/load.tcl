source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
foreach lib [concat $kit(libs_ss) $kit(macro_libs)] {
  read_liberty $lib
}
