source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
foreach lib [concat $kit(libs_ss) $kit(macro_libs)] {
  read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set out $::env(ECO_DIR)

# every pin that the change moves, the net it leaves and the net it joins
set moved {}
set created {}
proc reconnect {instance_name pin_name net_name} {
  global block moved created
  set instance [$block findInst $instance_name]
  if { $instance == "NULL" } {
    utl::error ECO 1 "no instance $instance_name"
  }
  set iterm [$instance findITerm $pin_name]
  if { $iterm == "NULL" } {
    utl::error ECO 2 "no pin $pin_name on $instance_name"
  }
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    if { ![string match eco_* $net_name] } {
      utl::error ECO 3 "no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  }
  set old [$iterm getNet]
  set old_name [expr { $old == "NULL" ? "" : [$old getName] }]
  # spares and their tie nets are do-not-touch, which the database enforces on connections
  set touch [$instance isDoNotTouch]
  $instance setDoNotTouch 0
  if { $old != "NULL" } {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  $instance setDoNotTouch $touch
  lappend moved [list $instance_name $pin_name $old_name $net_name]
}

# first_of_tile: hold ? flag : (tri_valid ? end_of_tile : flag), and set by the core reset;
# hold is the head register's own hold net (tri_valid and not tri_ready)
reconnect spare_g072_nand2x1_0 A net2475
reconnect spare_g072_nand2x1_0 B _000450_
reconnect spare_g072_nand2x1_0 Y eco_valid_or_flag
reconnect spare_g072_oai21x1_0 A1 net2475
reconnect spare_g072_oai21x1_0 A2 net2459
reconnect spare_g072_oai21x1_0 B eco_valid_or_flag
reconnect spare_g072_oai21x1_0 Y eco_free_value_n
reconnect spare_g072_nor2x1_0 A net4749
reconnect spare_g072_nor2x1_0 B eco_free_value_n
reconnect spare_g072_nor2x1_0 Y eco_free_value
reconnect spare_g072_aoi21x1_0 A1 net4749
reconnect spare_g072_aoi21x1_0 A2 net6281
reconnect spare_g072_aoi21x1_0 B eco_free_value
reconnect spare_g072_aoi21x1_0 Y eco_flag_next_n
reconnect spare_g072_nand2x1_1 A net5185
reconnect spare_g072_nand2x1_1 B eco_flag_next_n
reconnect spare_g072_nand2x1_1 Y eco_flag_next
reconnect {u_assembly.head\[433\]$_DFFE_PP_} D eco_flag_next

# ID 0x424C4D02: an answered read of slot address 0 clears bit 0 and sets bit 1
reconnect spare_g003_nor2x1_0 A net3211
reconnect spare_g003_nor2x1_0 B _034192_
reconnect spare_g003_nor2x1_0 Y eco_id_read
reconnect spare_g003_nor2x1_1 A eco_id_read
reconnect spare_g003_nor2x1_1 B _039896_
reconnect spare_g003_nor2x1_1 Y eco_id_bit0
reconnect {u_ring.ring_out_data\[0\]$_DFF_P_} D eco_id_bit0
reconnect spare_g003_oai21x1_0 A1 net3211
reconnect spare_g003_oai21x1_0 A2 _034192_
reconnect spare_g003_oai21x1_0 B _039907_
reconnect spare_g003_oai21x1_0 Y eco_id_bit1
reconnect {u_ring.ring_out_data\[1\]$_DFF_P_} D eco_id_bit1

# the used spares must be exactly those that eco/spares.csv lists
set listed {}
set stream [open $::env(ECO_SPARES)]
gets $stream
while { [gets $stream line] >= 0 } {
  lappend listed [lindex [split $line ,] 0]
}
close $stream
set used {}
foreach move $moved {
  set instance_name [lindex $move 0]
  if { [string match spare_* $instance_name] && $instance_name ni $used } {
    lappend used $instance_name
  }
}
if { [lsort $used] != [lsort $listed] } {
  utl::error ECO 4 "spares used: [lsort $used]; listed: [lsort $listed]"
}

# a net that lost a pin loses its wiring where it lies on M1 to M4 alone, and is routed again
# if pins remain; a net that gained pins keeps its wiring and gets branches
set tech [ord::get_db_tech]
set held_level [[$tech findLayer M5] getRoutingLevel]
set lost {}
set gained {}
foreach move $moved {
  lassign $move instance_name pin_name old_name new_name
  if { $old_name != "" && $old_name ni $lost } {
    lappend lost $old_name
  }
}
foreach move $moved {
  lassign $move instance_name pin_name old_name new_name
  if { $new_name ni $created && $new_name ni $lost } {
    dict lappend gained $new_name "$instance_name/$pin_name"
  }
}
proc wire_levels {net} {
  set levels {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $levels
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [expr { [$shape getTechVia] != "NULL" ? [$shape getTechVia] : [[$shape getVia] getTechVia] }]
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    lappend levels [$layer getRoutingLevel]
  }
  return [lsort -unique -integer $levels]
}
set rerouted {}
foreach name $lost {
  set net [$block findNet $name]
  set levels [wire_levels $net]
  if { $levels != {} && [lindex $levels end] >= $held_level } {
    utl::error ECO 5 "net $name lost a pin and has wiring on a held layer (levels $levels)"
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend rerouted $name
  }
}

# the route list: new and rerouted nets in full, and each gained pin as a branch
set stream [open $out/eco_nets.txt w]
foreach name $created {
  puts $stream "route $name"
}
foreach name $rerouted {
  puts $stream "route $name"
}
dict for {name pins} $gained {
  puts $stream "branch $name $pins"
}
close $stream
set stream [open $out/eco_moves.txt w]
foreach move $moved {
  puts $stream [join $move " "]
}
close $stream
utl::info ECO 10 "[llength $moved] pins moved, [llength $used] spares used, [llength $created] new nets, [llength $rerouted] nets rerouted, [dict size $gained] nets with branches"

write_db $out/patched.odb
write_def $out/patched.def
write_verilog $out/patched.v
