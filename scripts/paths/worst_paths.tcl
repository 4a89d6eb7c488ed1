# worst setup and hold path of each mode at one corner, and the worst register-to-register
# setup path of clk_core, on the sign-off run's parasitics
source $::env(KIT_TCL)
set corner $::env(PATH_CORNER)
set libs [concat $kit(libs_[string tolower $corner]) $kit(macro_libs)]
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(PATH_NETLIST)
link_design blm

set_mode func
set_mode shift
foreach mode {func shift} {
  define_scene $mode -mode $mode -liberty $libs
}
# the constraints propagate the clocks once the tree is built
set ::clock_tree_built 1
read_sdc -mode func $::env(PATH_FUNC_SDC)
read_sdc -mode shift $::env(PATH_SHIFT_SDC)
read_spef $::env(PATH_SPEF)
report_parasitic_annotation -report_unannotated

proc path_line { label path } {
  return [format "PATH %s slack_ps=%.1f from=%s to=%s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc worst_path { args } {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    if { $worst == {} || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  if { $worst == {} } {
    error "no path found for $args"
  }
  return $worst
}

foreach mode {func shift} {
  foreach {check side} {setup max hold min} {
    puts [path_line "mode=$mode corner=$corner check=$check" [worst_path -path_delay $side -scene $mode]]
  }
}

# flip-flops of clk_core at both ends, so port, SRAM and crossing paths drop out
set flops {}
foreach register [all_registers -clock clk_core -edge_triggered] {
  if { ![string match fake* [get_property $register ref_name]] } {
    lappend flops $register
  }
}
foreach check {setup hold} side {max min} {
  puts [path_line "mode=func corner=$corner check=$check reg2reg=clk_core" \
    [worst_path -path_delay $side -scene func -from $flops -to $flops]]
}
