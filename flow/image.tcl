source $::env(KIT_TCL)
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
set stage [expr { [info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place_detailed" }]
read_def $::env(LAYOUT_DIR)/$stage.def

# the picture shows cells, macros and pins: the supply wires are dropped from this copy only
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
set resolution [expr { [info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25 }]
set picture [expr { [info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$::env(LAYOUT_DIR)/$stage.png" }]
save_image -resolution $resolution $picture
