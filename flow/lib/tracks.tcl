# Routing tracks: the platform's, with the M6 tracks 20 nm past their 64 nm pitch in place of 16
# With M4 at 12 nm past its 48 nm pitch, a pin edge that the top mirrors about the bank's horizontal
# axis (MX, R180) can lie on the tracks of both layers only if the two offsets agree modulo 8 nm.
set pin_tracks {M4 {offset 0.012 pitch 0.048} M6 {offset 0.020 pitch 0.064}}

proc make_routing_tracks {} {
  global platform_dir pin_tracks
  source $platform_dir/openRoad/make_tracks.tcl
  set block [ord::get_db_block]
  odb::dbTrackGrid_destroy [$block findTrackGrid [[[ord::get_db] getTech] findLayer M6]]
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset [dict get $pin_tracks M6 offset] \
    -y_pitch [dict get $pin_tracks M6 pitch]
}
