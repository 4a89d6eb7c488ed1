# display controls, highlights and labels exist only in the viewer, which -gui starts
if { ![gui::enabled] } {
  error "the picture needs the viewer: run openroad with -gui"
}

source $::env(KIT_TCL)
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/final.def
set block [ord::get_db_block]

# cells, macros and pins only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# picture area around the die
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_left [expr { [$die xMin] / double($dbu) }]
set die_bottom [expr { [$die yMin] / double($dbu) }]
set die_right [expr { [$die xMax] / double($dbu) }]
set die_top [expr { [$die yMax] / double($dbu) }]
set area [list [expr { $die_left - 36 }] [expr { $die_bottom - 44 }] [expr { $die_right + 36 }] [expr { $die_top + 14 }]]
set width 900
set label_size 14
set line_height [expr { 1.25 * $label_size * ([lindex $area 2] - [lindex $area 0]) / $width }]

# labels of several lines; the viewer draws one line a label
proc add_text { x y anchor color lines } {
  global label_size line_height
  set count [llength $lines]
  switch -glob -- $anchor {
    top* { set first $y }
    bottom* { set first [expr { $y + ($count - 1) * $line_height }] }
    default { set first [expr { $y + ($count - 1) * $line_height / 2 }] }
  }
  foreach line $lines {
    gui::add_label $x $first $line $anchor $color $label_size
    set first [expr { $first - $line_height }]
  }
}

# standard cells
# highlighted, because the viewer skips instances under a pixel and a row of 0.27 um is less
# than a pixel at this width
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW} } {
    gui::highlight_inst [$inst getName] 5
  }
}

# spare groups, marked at their tie-low cell, since a group is too thin to show
set spare_groups 0
foreach inst [$block getInsts] {
  if { [regexp {^spare_g\d+_tielox1_0$} [$inst getName]] } {
    set box [$inst getBBox]
    gui::add_label [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] "+" center yellow 12
    incr spare_groups
  }
}

# spares that a metal-only change uses, marked apart from the groups
set used_spares {}
if { [info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne "" } {
  set stream [open $::env(USED_SPARES)]
  gets $stream
  while { [gets $stream line] >= 0 } {
    set inst [$block findInst [lindex [split $line ,] 0]]
    if { $inst == "NULL" } {
      error "used spare [lindex [split $line ,] 0] is not in the layout"
    }
    lappend used_spares [$inst getName]
    set box [$inst getBBox]
    gui::add_label [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] "x" center red 16
  }
  close $stream
}

# macros by function
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  if { [regexp {g_bank\W+(\d+)} $name -> index] } {
    gui::highlight_inst $name 1
    set lines [list bank $index]
  } elseif { [regexp {g_level\W+(\d+)} $name -> index] } {
    gui::highlight_inst $name 2
    set lines [list "L$index"]
  } else {
    error "macro $name is neither a bank nor a stream buffer"
  }
  set box [$inst getBBox]
  add_text [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] center white $lines
}

# pin groups
# the viewer draws a pin marker only while the pin's net and layer are shown
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  switch -regexp -- [$bterm getName] {
    {^axi_} { set group "AXI" }
    {^tri_} { set group "triangle setup" }
    {^(scan_|test_mode)} { set group "scan" }
    default { set group "job, ring, clocks, resets" }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      gui::set_display_controls "Layers/$layer" visible true
      dict lappend pin_x $group [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      dict lappend pin_y $group [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      dict set pin_layers $group $layer 1
    }
  }
}
set gap 7.0
dict for {group xs} $pin_x {
  set ys [dict get $pin_y $group]
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  set layers "([join [lsort [dict keys [dict get $pin_layers $group]]] {, }])"
  if { [lindex $xs 0] < $die_left + 1 } {
    add_text [expr { $die_left - $gap }] $y "right center" white [concat $group $layers]
  } elseif { [lindex $xs 0] > $die_right - 1 } {
    add_text [expr { $die_right + $gap }] $y "left center" white [concat $group $layers]
  } elseif { [lindex $ys 0] < $die_bottom + 1 } {
    add_text $x [expr { $die_bottom - $gap }] "top center" white [list "$group $layers"]
  } else {
    add_text $x [expr { $die_top + $gap }] "bottom center" white [list "$group $layers"]
  }
}

# key
add_text $die_right [expr { $die_bottom - $gap - $line_height }] "top right" white [list \
  "L0 to L7: stream buffers of levels 0 to 7" "bank 0 to 7: vertex banks" \
  [format "green: standard cells, yellow +: %d spare-cell groups" $spare_groups] \
  {*}[expr { [llength $used_spares] ? [list [format "red x: %d spare cells in use" [llength $used_spares]]] : {} }] \
  [format "die %.1f x %.1f um" [expr { $die_right - $die_left }] [expr { $die_top - $die_bottom }]]]

# the offscreen viewer has no window to fit, so the area is given; save_image only warns
# when it cannot write
file delete $::env(IMAGE_FILE)
save_image -width $width -area $area $::env(IMAGE_FILE)
if { ![file exists $::env(IMAGE_FILE)] } {
  error "no picture written to $::env(IMAGE_FILE)"
}
