# every signal pin at its place in the pin table (PIN_TABLE), fixed, so that each release keeps
# its design's abstract: blm's table was written from release 1.1's layout, the derivative's from blm's
set block [ord::get_db_block]
set table [open $::env(PIN_TABLE) r]
set placed 0
foreach line [split [read $table] "\n"] {
  if { $line == "" || [string match "#*" $line] || [string match "port,*" $line] } {
    continue
  }
  lassign [split $line ,] port layer x y width height
  if { [$block findBTerm $port] == "NULL" } {
    utl::error FLW 960 "pin table names $port, which the netlist has not"
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $table

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 961 "[$bterm getName] has no place in the pin table"
  }
}
utl::info FLW 962 "$placed pins placed from the pin table"
