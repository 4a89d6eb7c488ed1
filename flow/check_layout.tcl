set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set faults 0

# macros inside the core, on the grid, apart from each other
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::warn FLW 920 "[$inst getName] lies outside the core"
    incr faults
  }
  if { [$box xMin] % round(0.054 * $dbu) != 0 || [$box yMin] % round(0.048 * $dbu) != 0 } {
    utl::warn FLW 921 "[$inst getName] is off the placement grid at ([expr { [$box xMin] / double($dbu) }], [expr { [$box yMin] / double($dbu) }])"
    incr faults
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    utl::warn FLW 922 "[$inst getName] is not fixed ([$inst getPlacementStatus])"
    incr faults
  }
}
foreach first $macros {
  foreach second $macros {
    if { [$first getName] >= [$second getName] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      utl::warn FLW 923 "[$first getName] overlaps [$second getName]"
      incr faults
    }
  }
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      utl::warn FLW 924 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr faults
    }
  }
}

if { $faults > 0 } {
  utl::error FLW 925 "$faults macro or supply faults"
}

utl::info FLW 926 "[llength $macros] macros legal, every supply pin on a supply net"
