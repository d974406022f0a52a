# Routing tracks on the cells' grid

# The kit's own tracks miss the 0.48 um site pitch on the vertical layers,
# so every layer up to Metal5 gets 0.48 in x and 0.42 in y from the origin.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
# The kit's TopMetal1 pitch of 2.28 um is below its own width and spacing
# (1.64 + 1.64 um), so wires on neighbouring tracks would short.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
