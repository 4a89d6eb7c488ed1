# stage margins, in ps: each stage repairs to its own and must end at or above it

# clocks are still ideal at placement, so setup keeps room for the skew that the tree may add,
# which its builder holds to 25 ps; what routing adds is left to the repair after the tree
set place_setup_margin 25

# hold is only judged once the tree stands, since the ideal clock has no skew to hold against;
# at placement it screens for gross misses alone, and what lies within 20 ps is left to the tree
set place_hold_margin -20

# the tree is built, and global routing still adds detours and layer changes on long nets
set cts_setup_margin 20

# hold repair after the tree covers the change from estimated to routed wires at the fast
# corner and the 4 to 6 ps that flat sign-off reads worse than the block alone
set cts_hold_margin 15

# routed wires and extraction move setup by about 1% of the period from the global routes
set groute_setup_margin 10

# hold at the fast corner fell 6 ps from the global routes to the routed block (run r07), and
# flat timing at the top reads 4 to 6 ps worse than the block alone
set groute_hold_margin 15

# the routed block closes at zero, with no margin of its own
set route_setup_margin 0
set route_hold_margin 0

# a repair on the routed block, only where routing left a miss
set eco_setup_margin 0
set eco_hold_margin 0

# the finished block, fillers in, is held to the same
set final_setup_margin 0
set final_hold_margin 0

# scenes of every stage: both modes at the slow corner, for setup, and the fast one, for hold;
# the macros have a typical view only, which serves both
proc define_stage_scenes { } {
  global kit
  set_mode func
  set_mode shift
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [concat $kit(libs_ss) $kit(macro_libs)]
    define_scene ${mode}_fast -mode $mode -liberty [concat $kit(libs_ff) $kit(macro_libs)]
  }
}

# each mode's constraints; repairs, reports and the commands that follow work in the functional mode
proc read_stage_constraints { } {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  foreach mode {shift func} {
    set_mode $mode
    output_slew_limit
  }
}

# the flow drives each output port's 10 fF at no more than OUTPUT_SLEW_PS at the slow corner;
# an x1 cell left on a port net by timing repair read 15 to 20 ps slower in the global-route
# estimate than in extraction (runs r14 and t9)
proc output_slew_limit { } {
  set_max_transition $::env(OUTPUT_SLEW_PS) [all_outputs]
}

# stage reports

# midway between the early and late arrival of the rising clock edge at a pin
proc clock_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 970 "no rising clock edge at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2.0 }]
}

# worst slack of each corner against the stage's margins, one line that check-margins reads:
# FLW-0960 stage=NAME setup_ps=.. setup_margin_ps=.. hold_ps=.. hold_margin_ps=.. ... verdict=met|missed
proc report_stage_margins { stage } {
  set setup_margin [set ::${stage}_setup_margin]
  set hold_margin [set ::${stage}_hold_margin]
  set fields {}
  set setup 1e30
  set hold 1e30
  foreach corner [lmap scene [get_scenes] { get_name $scene }] {
    set corner_setup [worst_slack -max -corner $corner]
    set corner_hold [worst_slack -min -corner $corner]
    set setup [expr { min($setup, $corner_setup) }]
    set hold [expr { min($hold, $corner_hold) }]
    lappend fields [format "setup_%s_ps=%.1f hold_%s_ps=%.1f" $corner $corner_setup $corner $corner_hold]
  }
  set verdict [expr { $setup >= $setup_margin && $hold >= $hold_margin ? "met" : "missed" }]
  utl::info FLW 960 [format "stage=%s setup_ps=%.2f setup_margin_ps=%.1f hold_ps=%.2f hold_margin_ps=%.1f %s verdict=%s" \
    $stage $setup $setup_margin $hold $hold_margin [join $fields " "] $verdict]
  return $verdict
}

# insertion delay and skew at the registers of each clock and corner, midway between the early
# and the late arrival as sign-off takes it; macros and clock gates are no registers here
proc register_clock_pins { clock } {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [get_property $pin instance]
    if { ![get_property $inst is_clock_gate] && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_insertion { clock corner } {
  set arrivals [lmap pin [register_clock_pins $clock] { clock_arrival $pin $corner }]
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

proc report_register_clocks { } {
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set pins [register_clock_pins $clock]
    foreach corner [lmap scene [get_scenes -modes func] { get_name $scene }] {
      set arrivals [lmap pin $pins { clock_arrival $pin $corner }]
      set first [tcl::mathfunc::min {*}$arrivals]
      set last [tcl::mathfunc::max {*}$arrivals]
      utl::info FLW 961 [format "clock=%s scene=%s registers=%d insertion_ps=%.1f..%.1f mean_ps=%.1f skew_ps=%.1f" \
        $clock $corner [llength $arrivals] $first $last \
        [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] [expr { $last - $first }]]
    }
  }
}

# each clocked macro pin, with the inputs that it samples and the clock pins of the registers
# that launch them: {iterm inputs launch}
proc macro_clock_pins { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      if { ![sta::is_clock $pin] } {
        continue
      }
      set inputs {}
      foreach edge [get_timing_edges -from $pin] {
        set to [get_property $edge to_pin]
        if { [get_property $to direction] == "input" } {
          lappend inputs $to
        }
      }
      set launch {}
      foreach start [get_fanin -to $inputs -startpoints_only] {
        if { ![get_property $start is_port] && [sta::is_clock $start] } {
          lappend launch [get_full_name $start]
        }
      }
      if { [llength $launch] == 0 } {
        utl::error FLW 974 "[get_full_name $pin]: no register launches its inputs"
      }
      lappend found [list $iterm $inputs [lsort -unique $launch]]
    }
  }
  return $found
}

# how far each macro clock pin runs ahead of the mean arrival at its launching registers
proc report_macro_clocks { file } {
  set corners [lmap scene [get_scenes -modes func] { get_name $scene }]
  set stream [open $file w]
  puts $stream "# macro clock pin, its lead over the mean arrival at its launching registers in ps: [join $corners {, }]"
  foreach corner $corners {
    set leads($corner) {}
  }
  foreach entry [macro_clock_pins] {
    lassign $entry iterm inputs launch
    set pin [sta::db_to_sta_pin $iterm]
    set line [get_full_name $pin]
    foreach corner $corners {
      set arrivals [lmap name $launch { clock_arrival [get_pins $name] $corner }]
      set lead [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [clock_arrival $pin $corner] }]
      lappend leads($corner) $lead
      append line [format " %.1f" $lead]
    }
    puts $stream $line
  }
  close $stream
  foreach corner $corners {
    utl::info FLW 962 [format "scene=%s macro_clock_pins=%d lead_ps=%.1f..%.1f" $corner [llength $leads($corner)] \
      [tcl::mathfunc::min {*}$leads($corner)] [tcl::mathfunc::max {*}$leads($corner)]]
  }
}

# scan_en and test_mode are held by case analysis in both modes, and the timer computes no slew on
# a held net, so repairs and limit checks would pass over their buffer trees; the holds come off
# around the script and go back as each mode's constraints give them
proc without_holds { script } {
  set holds {}
  foreach {mode file} [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach {line value port} [regexp -all -inline {set_case_analysis (\S+) \[get_ports (\S+)\]} $text] {
      lappend holds $mode $value $port
    }
  }
  foreach {mode value port} $holds {
    set_mode $mode
    unset_case_analysis [get_ports $port]
  }
  set_mode func
  uplevel 1 $script
  foreach {mode value port} $holds {
    set_mode $mode
    set_case_analysis $value [get_ports $port]
  }
  set_mode func
}
