# spare cells for metal-only changes, placed once the logic has its global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_masters {}
set group_width 0
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 943 "spare cell $name is not in the libraries"
  }
  lappend spare_masters $master
  incr group_width [$master getWidth]
}

# rows, fixed cells and placed logic for the group placer
set layout_file $::env(LAYOUT_DIR)/spares_layout.txt
set stream [open $layout_file w]
set core [$block getCoreArea]
puts $stream "core [$core xMin] [$core yMin] [$core xMax] [$core yMax] $dbu"
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  puts $stream "row $x $y [$row getSiteCount] [$row getOrient] [$site getWidth] [$site getHeight]"
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set kind [expr { [$inst isFixed] ? "fixed" : "cell" }]
  puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream

set groups_file $::env(LAYOUT_DIR)/spares_groups.txt
set placer_log [exec python3 $::env(FLOW_DIR)/spares.py --layout $layout_file --groups $::env(SPARE_GROUPS) \
  --reach $::env(SPARE_REACH_UM) --width $group_width --out $groups_file]
utl::info FLW 944 $placer_log

# each input to the tie level at which its cell leaks least: stacked off transistors
proc spare_tie_level { master_name } {
  if { [regexp {^(NOR|OAI)} $master_name] } {
    return high
  }
  return low
}

set clock_net [[$block findBTerm clk_core] getNet]
set spare_cells {}
set spare_nets {}
set flop_count 0
set stream [open $groups_file]
while { [gets $stream line] >= 0 } {
  lassign $line keyword index x y orient
  set group [format "spare_g%03d" $index]
  set tie(low) [odb::dbNet_create $block ${group}_lo]
  set tie(high) [odb::dbNet_create $block ${group}_hi]
  lappend spare_nets $tie(low) $tie(high)
  set used [dict create]
  foreach master $spare_masters {
    set master_name [$master getName]
    regexp {^([A-Za-z0-9]+)_} $master_name -> base
    set base [string tolower $base]
    set number [expr { [dict exists $used $base] ? [dict get $used $base] : 0 }]
    dict set used $base [expr { $number + 1 }]
    set inst [odb::dbInst_create $block $master ${group}_${base}_$number]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]

    # ties drive their group's nets; flip-flops take the root clock, every other input a tie
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      if { [regexp {^TIEHI} $master_name] && [$iterm isOutputSignal] } {
        $iterm connect $tie(high)
      } elseif { [regexp {^TIELO} $master_name] && [$iterm isOutputSignal] } {
        $iterm connect $tie(low)
      } elseif { [$iterm isInputSignal] && $pin == "CLK" } {
        $iterm connect $clock_net
      } elseif { [$iterm isInputSignal] } {
        $iterm connect $tie([spare_tie_level $master_name])
      }
    }
    if { [regexp {^SDF} $master_name] } {
      incr flop_count
    } else {
      lappend spare_cells $inst
    }
  }
}
close $stream

# the tree builder stops on a flip-flop that may not be touched, so only the gates, ties and tie
# nets are held; the flip-flops keep their place by their fixed status and have no path to repair
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
utl::info FLW 945 "spares: [expr { [llength $spare_cells] + $flop_count }] cells, $flop_count flip-flops on clk_core"
