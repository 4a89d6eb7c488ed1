# scan chain ends: each scan pin reaches its chain's first or last flop in pieces of wire no
# longer than SCAN_END_REACH_UM; the input's port buffer goes next to its pin, and repeaters
# split what is longer, a step apart on a straight line that steps round the macros, with 2 um
# of each piece kept for legalization
# this runs before the timing-driven placement, which would otherwise rebuffer the long pin nets,
# and the end flops, port buffers and repeaters stay where they are through it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { $::env(SCAN_END_REACH_UM) * $dbu }]
set step [expr { $::env(SCAN_END_STEP_UM) * $dbu }]
set repeater [[ord::get_db] findMaster $::env(SCAN_END_BUFFER)]
set core [$block getCoreArea]
set halo [expr { round(([lindex $::env(MACRO_PLACE_HALO) 0] + 0.5) * $dbu) }]

set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
                           [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# points inside the core, and those inside a macro's halo moved out to one side of it, the
# side that moves them least in all
proc free_points { points } {
  global keepouts core
  set clamped {}
  foreach point $points {
    lassign $point x y
    lappend clamped [list [expr { min(max($x, [$core xMin]), [$core xMax]) }] \
                          [expr { min(max($y, [$core yMin]), [$core yMax] - 300) }]]
  }
  set points $clamped
  foreach box $keepouts {
    lassign $box low_x low_y high_x high_y
    set best {}
    foreach side {west east south north} {
      set total 0
      set moved {}
      foreach point $points {
        lassign $point x y
        if { $x > $low_x && $x < $high_x && $y > $low_y && $y < $high_y } {
          switch $side {
            west { set total [expr { $total + $x - $low_x }]; set x $low_x }
            east { set total [expr { $total + $high_x - $x }]; set x $high_x }
            south { set total [expr { $total + $y - $low_y }]; set y $low_y }
            north { set total [expr { $total + $high_y - $y }]; set y $high_y }
          }
        }
        lappend moved [list $x $y]
      }
      if { $best == {} || $total < [lindex $best 0] } {
        set best [list $total $moved]
      }
    }
    set points [lindex $best 1]
  }
  return $points
}

proc longest_piece { points } {
  set longest 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set longest [expr { max($longest, abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) }]
  }
  return $longest
}

proc place_at { inst point } {
  set master [$inst getMaster]
  $inst setLocation [expr { [lindex $point 0] - [$master getWidth] / 2 }] \
    [expr { [lindex $point 1] - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

# repeaters between a driver at one point and a load pin at another; the first repeater joins
# the driver's net and the load pin moves to the last one's output
proc repeat { name net load from to } {
  global reach step repeater block
  set distance [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]
  if { $distance <= $step } {
    return 0
  }
  set limit [expr { $reach - 2 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  for { set count [expr { int(ceil($distance / double($step))) - 1 }] } { $count < 40 } { incr count } {
    set inner {}
    for { set k 1 } { $k <= $count } { incr k } {
      set share [expr { $k / double($count + 1) }]
      lappend inner [list [expr { round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])) }] \
                          [expr { round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])) }]]
    }
    set points [concat [list $from] [free_points $inner] [list $to]]
    if { [longest_piece $points] <= $limit } {
      break
    }
  }
  if { [longest_piece $points] > $limit } {
    utl::error FLW 965 "$name: no repeaters reach from [lindex $points 0] to [lindex $points end]: $points"
  }
  foreach point [lrange $points 1 end-1] {
    set k [incr ::repeated]
    set inst [odb::dbInst_create $block $repeater "${name}_$k"]
    place_at $inst $point
    set output [odb::dbNet_create $block "${name}_${k}_out"]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set net $output
    set_dont_touch [get_cells [$inst getName]]
    lappend ::scan_end_cells $inst
  }
  $load disconnect
  $load connect $net
  return [expr { [llength $points] - 2 }]
}

set ::repeated 0
set ::scan_end_cells {}
set placed 0
for { set index 0 } { [$block findBTerm "scan_in\[$index\]"] != "NULL" } { incr index } {
  # scan_in: pin, port buffer beside it, repeaters, first flop
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set box [[lindex [$scan_in getBPins] 0] getBBox]
  set pin [lindex [free_points [list [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]]] 0]
  set buffer [[lindex [[$scan_in getNet] getITerms] 0] getInst]
  set net [[$buffer findITerm Y] getNet]
  set first [lindex [$net getITerms] [lsearch -exact [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] SI]]
  place_at $buffer $pin
  lappend ::scan_end_cells $buffer [$first getInst]
  repeat scan_end_in_$index $net $first $pin [centre [$first getInst]]

  # scan_out: last flop, repeaters, pin
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set box [[lindex [$scan_out getBPins] 0] getBBox]
  set pin [lindex [free_points [list [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]]] 0]
  set net [$scan_out getNet]
  set last [lindex [$net getITerms] [lsearch -exact [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] QN]]
  lappend ::scan_end_cells [$last getInst]
  repeat scan_end_out_$index $net $scan_out [centre [$last getInst]] $pin
  incr placed
}
foreach inst $::scan_end_cells {
  $inst setPlacementStatus FIRM
}
global_connect
utl::info FLW 966 "scan ends: $placed chains, $::repeated repeaters of $::env(SCAN_END_BUFFER)"
