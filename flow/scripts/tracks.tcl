# Metal1 to Metal5 follow the cell grid (0.48 um sites, 0.42 um pin pitch
# along the rows) from the core origin, where the rows start. The platform's
# tracks miss that grid, which slows pin access in detailed routing.
set core [ord::get_db_core]
set x_offset [expr { fmod([ord::dbu_to_microns [$core xMin]], 0.48) }]
set y_offset [expr { fmod([ord::dbu_to_microns [$core yMin]], 0.42) }]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
