set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports_matching { args } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# north and south pins take the widest stretch of their edge that no bank covers
set die [$block getDieArea]
set core [$block getCoreArea]
foreach edge {top bottom} {
  set covered($edge) {}
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x128" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set stretch [list [expr { [$box xMin] - 2 * $dbu }] [expr { [$box xMax] + 2 * $dbu }]]
  if { [$box yMax] >= [$core yMax] } {
    lappend covered(top) $stretch
  }
  if { [$box yMin] <= [$core yMin] } {
    lappend covered(bottom) $stretch
  }
}
foreach edge {top bottom} {
  set span($edge) *
  if { [llength $covered($edge)] == 0 } {
    continue
  }
  set best 0
  set from [$die xMin]
  foreach stretch [concat [lsort -integer -index 0 $covered($edge)] [list [list [$die xMax] [$die xMax]]]] {
    lassign $stretch low high
    if { $low - $from > $best } {
      set best [expr { $low - $from }]
      set span($edge) [format "%.3f-%.3f" [expr { $from / double($dbu) }] [expr { $low / double($dbu) }]]
    }
    set from [expr { max($from, $high) }]
  }
}

set_io_pin_constraint -pin_names [ports_matching axi_*] -region left:*
set_io_pin_constraint -pin_names [ports_matching tri_*] -region right:*
set_io_pin_constraint -pin_names [ports_matching job_* ring_* clk_* rst_*] -region bottom:$span(bottom)
set_io_pin_constraint -pin_names [ports_matching scan_* test_mode] -region top:$span(top)
