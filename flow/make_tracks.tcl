# tracks on the cell grid, counted from the core origin
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set x_origin [expr {double([$core xMin]) / $dbu}]
set y_origin [expr {double([$core yMin]) / $dbu}]
set x_offset [expr {fmod($x_origin, 0.48)}]
set y_offset [expr {fmod($y_origin, 0.42)}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
