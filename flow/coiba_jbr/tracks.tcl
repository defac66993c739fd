# Routing tracks of coiba_jbr
# Metal1 to Metal5 follow the cells' grid as in the partition. TopMetal1 carries
# the top's signals over the partitions: a 1.64 um wire with 1.64 um spacing
# needs a 3.28 um pitch, and the offset puts a track midway between two of the
# partitions' straps.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
set link_core_x 1.92
set strap_pitch 37.8
set strap_center [expr {$::env(TOP_MARGIN) + $link_core_x \
  + fmod($::env(LINK_CORRIDOR_X) - $link_core_x - $strap_pitch / 2, $strap_pitch) + 1.1}]
set track_pitch 3.28
set track_offset [expr {fmod($strap_center + $strap_pitch / 2, $track_pitch)}]
make_tracks TopMetal1 -x_offset $track_offset -x_pitch $track_pitch -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
