source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

# a scratch session from the patched DEF: every net that the change does not route is held as
# special wiring, so the router can neither move nor rip up any wire of 1.2
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
read_def $::env(ECO_DIR)/patched.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set margin [expr { 10 * [$block getDbUnitsPerMicron] }]

# route list
set routed {}
set branches {}
set stream [open $::env(ECO_DIR)/eco_nets.txt]
while { [gets $stream line] >= 0 } {
  set kind [lindex $line 0]
  set name [lindex $line 1]
  lappend routed $name
  if { $kind == "branch" } {
    dict set branches $name [lrange $line 2 end]
  }
}
close $stream

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# a branch joins its new pins to the nearest pin that the net already has; every other pin of
# the net leaves it here, so that the router joins only those, and the net's own wiring stays
dict for {name pins} $branches {
  set net [$block findNet $name]
  set new {}
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr { $slash - 1 }]]] findITerm [string range $pin [expr { $slash + 1 }] end]]
    lappend new $iterm
    lassign [pin_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr { $sum_x / [llength $new] }]
  set centre_y [expr { $sum_y / [llength $new] }]
  set nearest ""
  set best 1e30
  foreach iterm [$net getITerms] {
    if { $iterm in $new } {
      continue
    }
    lassign [pin_centre $iterm] x y
    set distance [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
    if { $distance < $best } {
      set best $distance
      set nearest $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if { $iterm ni $new && $iterm != $nearest } {
      $iterm disconnect
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
  utl::info ECO 20 [format "branch of %s from %s/%s, %.1f um" $name [[$nearest getInst] getName] \
    [[$nearest getMTerm] getName] [expr { $best / double([$block getDbUnitsPerMicron]) }]]
}

# the window: every routed net's pins with a margin
set windows {}
foreach name $routed {
  set net [$block findNet $name]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  lappend windows [list [expr { $x0 - $margin }] [expr { $y0 - $margin }] [expr { $x1 + $margin }] [expr { $y1 + $margin }]]
}
proc in_window {box} {
  global windows
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if { [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1 } {
      return 1
    }
  }
  return 0
}

# wiring into special wiring of the same net
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr { [$shape xMin] - [$box xMin] }]
      set y [expr { [$shape yMin] - [$box yMin] }]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set dropped 0
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if { [dict exists $branches $name] } {
    incr shapes [hold_wire $net]
    continue
  }
  if { $name in $routed || [$net isSpecial] } {
    continue
  }
  if { $wire != "NULL" && [in_window [$wire getBBox]] } {
    incr shapes [hold_wire $net]
    incr held
  } elseif { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr dropped
  }
  $net setSpecial
}
utl::info ECO 21 "$held nets held as special wiring ($shapes shapes), $dropped nets outside the windows left out, [llength $routed] nets routed"

# new wiring on M2 to M4 alone
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1
utl::info ECO 22 "router violations left: [detailed_route_num_drvs]"
write_def $::env(ECO_DIR)/routed.def
