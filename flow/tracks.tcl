# ROUTING TRACKS
# Metal2 and Metal4 run upright on the 0.48 um site pitch and Metal1, Metal3
# and Metal5 across on the 0.42 um pitch that divides the 3.78 um row, both
# counted from the first row's origin so that tracks pass over the cells' pins.
# The platform's own tracks (0.42 upright, 0.48 across) miss that grid, which
# leaves the router off-track pin access at most cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[lindex [$block getRows] 0] getOrigin] row_x row_y
set x_offset [expr {fmod(double($row_x) / $dbu, 0.48)}]
set y_offset [expr {fmod(double($row_y) / $dbu, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
