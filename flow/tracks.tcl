# ROUTING TRACKS
# Metal1 to Metal5 take the cell grid in both directions (0.48 um sites,
# 0.42 um pin rows), so every cell pin sits on a track crossing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# TopMetal2 gets no tracks. It belongs to the chip grid.
