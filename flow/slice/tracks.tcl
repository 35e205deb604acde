# Slice routing tracks

# Put the signal tracks on the cells' grid: sites are 0.48 um wide and rows
# 3.78 um (nine times 0.42 um) tall. The platform's own pitches miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# supply layer
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
