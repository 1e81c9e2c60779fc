# Routing tracks

# M1 and M3 follow the cells' pin grid. M2 repeats with each 0.27 um row:
# the rail track, then six tracks at 0.036 um that keep 0.045 um from the
# rails. From M4 up every track sits half a pitch from the die's edges, so a
# block that is a whole number of pitches tall or wide keeps its pins on the
# parent's tracks in every orientation.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036

set row_height 0.270
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $row_height -y_pitch $row_height
foreach track {0 1 2 3 4 5} {
  set offset [expr {0.045 + 0.036 * $track}]
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch $row_height
}

make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.024 -y_pitch 0.048
make_tracks M5 -x_offset 0.024 -x_pitch 0.048 -y_offset 0.024 -y_pitch 0.048
make_tracks M6 -x_offset 0.024 -x_pitch 0.048 -y_offset 0.032 -y_pitch 0.064
make_tracks M7 -x_offset 0.032 -x_pitch 0.064 -y_offset 0.032 -y_pitch 0.064
make_tracks M8 -x_offset 0.040 -x_pitch 0.080 -y_offset 0.040 -y_pitch 0.080
make_tracks M9 -x_offset 0.040 -x_pitch 0.080 -y_offset 0.040 -y_pitch 0.080
