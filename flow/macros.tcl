set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set core_height [expr { $core_y1 - $core_y0 }]

# macros by master, in the order of their level or bank index
proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      regexp {\[(\d+)\]} [$inst getName] -> index
      lappend found [list [expr { [info exists index] ? $index : 0 }] [$inst getName] $inst]
      unset -nocomplain index
    }
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 $found]] { lindex $entry 2 }]
}

set banks [macros_of fakeram_256x128]
set buffers [macros_of fakeregfile_128x64]
if { [llength $banks] != 8 || [llength $buffers] != 8 } {
  utl::error FLW 910 "expected 8 banks and 8 stream buffers, found [llength $banks] and [llength $buffers]"
}
set bank_width [expr { [[[lindex $banks 0] getMaster] getWidth] / double($dbu) }]
set bank_height [expr { [[[lindex $banks 0] getMaster] getHeight] / double($dbu) }]
set buffer_width [expr { [[[lindex $buffers 0] getMaster] getWidth] / double($dbu) }]
set buffer_height [expr { [[[lindex $buffers 0] getMaster] getHeight] / double($dbu) }]

# x on the 0.432 um grid (sites and M5 tracks), y on the 0.048 um M4 tracks that the pins sit on
proc place_on_grid { inst x y orientation { shift 0.0 } } {
  set x [expr { round($x / 0.432) * 0.432 + $shift }]
  set y [expr { round($y / 0.048) * 0.048 }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set strip 10.0
set field_x1 [expr { $core_x1 - $strip }]
set back_gap [expr { 2 * $halo_x }]
set row_gap 2.0

# bank field: pairs of MY (pins east) and R0 (pins west) banks around a crossbar channel
# two rows of four in the east while the core is tall enough, else one row of eight along the north
if { $core_height >= 2 * $bank_height + $row_gap } {
  set arrangement two_rows
  set pairs_per_row 2
  set room [expr { $field_x1 - $core_x0 - 0.45 * ($core_x1 - $core_x0) }]
} else {
  set arrangement one_row
  set pairs_per_row 4
  set back_gap 0.0
  set room [expr { $field_x1 - $core_x0 }]
}
set channel [expr { ($room - 2 * $pairs_per_row * $bank_width - ($pairs_per_row - 1) * $back_gap) / $pairs_per_row }]
set channel [expr { min(20.0, $channel) }]
if { $channel < 14.0 } {
  utl::error FLW 911 "$arrangement bank field does not fit: crossbar channels of [format %.1f $channel] um"
}
set pair_width [expr { 2 * $bank_width + $channel }]
set field_x0 [expr { $field_x1 - $pairs_per_row * $pair_width - ($pairs_per_row - 1) * $back_gap }]

if { $arrangement == "two_rows" } {
  set rows [list [expr { $core_y1 - $bank_height }] $core_y0]
} else {
  set rows [list [expr { $core_y1 - $bank_height }]]
}
set index 0
foreach row_y $rows {
  for { set pair 0 } { $pair < $pairs_per_row } { incr pair } {
    set x [expr { $field_x0 + $pair * ($pair_width + $back_gap) }]
    place_on_grid [lindex $banks $index] $x $row_y MY
    place_on_grid [lindex $banks [expr { $index + 1 }]] [expr { $x + $bank_width + $channel }] $row_y R0
    incr index 2
  }
}

# stream buffers: columns in mirrored pairs around the channel of the decoders' write side and the leaves
set buffer_channel 24.0

# an R0 buffer's pins would lie under M5 tracks, where the router drops vias whose M4 enclosure
# reaches the macro's supply stripes; four sites east puts them midway between two tracks
set buffer_shift 0.216
if { $arrangement == "two_rows" } {
  set columns 2
  set stack 4
  set gap [expr { max(2 * $halo_y, min(10.8, ($core_height - $stack * $buffer_height) / ($stack + 1))) }]
  set stack_y0 [expr { $core_y0 + ($core_height - $stack * $buffer_height - ($stack - 1) * $gap) / 2 }]
  set cluster_width [expr { 2 * $buffer_width + $buffer_channel }]
  set cluster_x0 [expr { $core_x0 + 0.45 * ($field_x0 - $core_x0 - $cluster_width) }]
} else {
  # below the bank row, which spans the core
  set columns 4
  set stack 2
  set gap [expr { 4 * $halo_y }]
  set stack_y0 $core_y0
  set back_gap [expr { 2 * $halo_x }]
  set cluster_width [expr { 4 * $buffer_width + 2 * $buffer_channel + $back_gap }]
  set cluster_x0 [expr { $core_x0 + 0.25 * ($core_x1 - $core_x0 - $cluster_width) }]
}
set level 0
for { set row 0 } { $row < $stack } { incr row } {
  set y [expr { $stack_y0 + ($stack - 1 - $row) * ($buffer_height + $gap) }]
  for { set column 0 } { $column < $columns } { incr column 2 } {
    set x [expr { $cluster_x0 + ($column / 2) * (2 * $buffer_width + $buffer_channel + $back_gap) }]
    place_on_grid [lindex $buffers $level] $x $y MY
    place_on_grid [lindex $buffers [expr { $level + 1 }]] [expr { $x + $buffer_width + $buffer_channel }] $y R0 \
      $buffer_shift
    incr level 2
  }
}

utl::info FLW 912 "macros: $arrangement, crossbar channels [format %.2f $channel] um, bank field from x [format %.2f $field_x0] um"
