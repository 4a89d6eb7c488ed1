add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# mesh on M8 and M9 under the bumps: each rail has a strap under the centre of its own pads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(BUMP_ORIGIN) bump_x bump_y
set mesh_pitch $::env(PDN_MESH_PITCH)
set mesh_width $::env(PDN_MESH_WIDTH)
set mesh_spacing [expr { $mesh_pitch / 2.0 - $mesh_width }]
set mesh_x [expr { fmod($bump_x - [$core xMin] / double($dbu), $mesh_pitch) }]
set mesh_y [expr { fmod($bump_y - [$core yMin] / double($dbu), $mesh_pitch) }]

define_pdn_grid -name core -pins {M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_y
# a second M8 set midway gives each M5 strap twice the stacks, which wins back most of the cuts
# that the short via arrays below give up; M8 carries no signals
# at 0.48 um the stacks get six rows on every cut layer alike, and the grid generator silently
# drops straps of 0.6 um or more in this set
set between_width 0.48
set between_y [expr { fmod($mesh_y + $mesh_pitch / 4.0, $mesh_pitch) }]
add_pdn_stripe -grid core -layer M8 -width $between_width -spacing [expr { $mesh_pitch / 2.0 - $between_width }] \
  -pitch $mesh_pitch -offset $between_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_x
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# M6 may be at most 0.64 um wide across its direction, and each M6 pad of the stack is as tall as
# the cut array, so the arrays stop at eight rows (0.6 um pads); with as many rows on every cut
# layer, the M7 pads also enclose each V7 cut
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the M5 straps cross the macros' M4 supply stripes
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid macros -layers {M4 M5}
