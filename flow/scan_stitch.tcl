set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        foreach input [[$driver getInst] getITerms] {
          if { [$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} } {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# a cell left without loads goes, and so do the constant drivers behind it
proc remove_dead_driver { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return
    }
    set driver [$iterm getInst]
  }
  if { $driver == "NULL" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]] } {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^SDFH} [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm SI] getNet] != "NULL" } {
    utl::error FLW 930 "[$inst getName] is already stitched"
  }
  set port [clock_port [$inst findITerm CLK]]
  if { $port ni {clk_core clk_ring} } {
    utl::error FLW 931 "[$inst getName] is clocked from '$port', not from clk_core or clk_ring"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}
set total 0
dict for {port flops} $domains {
  incr total [llength $flops]
}

# the ring domain takes the last chains, whose ports the SDC times against clk_ring
set ring_chains $::env(SCAN_RING_CHAINS)
set shares [dict create clk_core [expr { $chain_count - $ring_chains }] clk_ring $ring_chains]
dict for {port flops} $domains {
  set length [expr { int(ceil([llength $flops] / double([dict get $shares $port]))) + 2 }]
  if { $length > $::env(SCAN_CHAIN_LIMIT) } {
    utl::error FLW 932 "$port chains of $length flops exceed $::env(SCAN_CHAIN_LIMIT)"
  }
}

# chain ends: each scan pin takes the nearest free flop of its chain's clock, so that the pins
# keep their places and a chain of the east field runs out to its strip and back
# the wire to a pin is cut into pieces by repeaters, which cannot cross a macro wider than a
# piece with its halos, so such a macro may not stand between a pin and its flop
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu) }]
set walls {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] && [$box getDX] + 2 * $halo > $::env(SCAN_END_STEP_UM) * $dbu } {
    lappend walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc crosses_wall { x0 y0 x1 y1 } {
  global walls
  foreach box $walls {
    lassign $box low_x low_y high_x high_y
    set enter 0.0
    set leave 1.0
    set inside 1
    foreach {start delta low high} [list $x0 [expr { $x1 - $x0 }] $low_x $high_x $y0 [expr { $y1 - $y0 }] $low_y $high_y] {
      if { $delta == 0 } {
        if { $start <= $low || $start >= $high } {
          set inside 0
        }
        continue
      }
      set first [expr { ($low - $start) / double($delta) }]
      set second [expr { ($high - $start) / double($delta) }]
      set enter [expr { max($enter, min($first, $second)) }]
      set leave [expr { min($leave, max($first, $second)) }]
    }
    if { $inside && $enter < $leave } {
      return 1
    }
  }
  return 0
}

# an end flop stays where this placement put it until the pins' nets are cut, so it must not
# be on a tight path: both its input and output keep SCAN_END_SLACK_PS with ideal clocks
estimate_parasitics -placement
proc slack_rich { inst } {
  foreach pin {D QN} {
    set slack [get_property [get_pins "[get_full_name [sta::find_instance [$inst getName]]]/$pin"] slack_max]
    if { $slack < $::env(SCAN_END_SLACK_PS) } {
      return 0
    }
  }
  return 1
}

set core_chains [expr { $chain_count - $ring_chains }]
set candidates {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set port [expr { $index < $core_chains ? "clk_core" : "clk_ring" }]
  foreach kind {in out} {
    set box [[lindex [[$block findBTerm "scan_${kind}\[$index\]"] getBPins] 0] getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set nearest {}
    foreach entry [dict get $domains $port] {
      lassign $entry inst x y
      lappend nearest [list [expr { abs($x - $pin_x) + abs($y - $pin_y) }] $inst $x $y]
    }
    set found 0
    foreach entry [lsort -index 0 -integer $nearest] {
      lassign $entry distance inst x y
      if { [crosses_wall $pin_x $pin_y $x $y] || ![slack_rich $inst] } {
        continue
      }
      lappend candidates [list $distance $index $kind $inst]
      if { [incr found] > 2 * $chain_count } {
        break
      }
    }
  }
}
set ends [dict create]
set taken [dict create]
foreach candidate [lsort -index 0 -integer $candidates] {
  lassign $candidate distance index kind inst
  if { [dict exists $ends $index,$kind] || [dict exists $taken $inst] } {
    continue
  }
  dict set ends $index,$kind $inst
  dict set taken $inst 1
}
dict for {port flops} $domains {
  set kept {}
  foreach entry $flops {
    if { ![dict exists $taken [lindex $entry 0]] } {
      lappend kept $entry
    }
  }
  dict set domains $port $kept
}

# each chain is a vertical strip of its domain, down its west half and up its east half
set chains {}
dict for {port flops} $domains {
  set count [dict get $shares $port]
  set flops [lsort -index 1 -integer $flops]
  set length [expr { int(ceil([llength $flops] / double($count))) }]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set strip [lrange $flops [expr { $chain * $length }] [expr { ($chain + 1) * $length - 1 }]]
    set half [expr { [llength $strip] / 2 }]
    set down [lsort -index 2 -integer -decreasing [lrange $strip 0 [expr { $half - 1 }]]]
    set up [lsort -index 2 -integer [lrange $strip $half end]]
    set order [lmap entry [concat $down $up] { lindex $entry 0 }]
    set centre [lindex [lindex $strip $half] 1]
    lappend chains [list $centre $port $order]
  }
}

# scan_in[k] to scan_out[k]
set description [open $::env(LAYOUT_DIR)/scan_chains.txt w]
puts $description "# generated by flow/scan_stitch.tcl: chain, clock, length, then the flops from scan_in to scan_out"
puts $description "# every SDFH stage inverts (QN), so a chain of odd length inverts"
set index 0
# clk_core chains first, each domain's west to east
foreach chain [lsort -index 1 [lsort -index 0 -integer $chains]] {
  lassign $chain centre port order
  set order [concat [list [dict get $ends $index,in]] $order [list [dict get $ends $index,out]]]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if { $old != "NULL" } {
    remove_dead_driver $old
  }
  puts $description "chain $index $port [llength $order]"
  foreach inst $order {
    puts $description "  [$inst getName]"
  }
  incr index
}
close $description

utl::info FLW 932 "scan: $total flops in $index chains, [join [lmap {port count} $shares {format "%s %d" $port $count}] {, }]"
