# Routing tracks: the platform's, with the M6 tracks moved

# The tiles' clock, reset and scan pins on M5 are 84 nm deep. A via to M6 on
# one of them has an M5 pad 27 nm either side of its centre, so a via on an
# M6 track within 27 nm of the pin's inner end reaches into the tile's
# obstruction. With the platform's M6 tracks (offset 16 nm) one lies 16 nm
# inside the south row's pins. An offset of 36 nm keeps every M6 track at
# least 27 nm from the inner ends of both rows' pins (the south row's at
# 87.936 um, the north row's at 98.376 um).
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set layer [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $layer]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.036 -y_pitch 0.064
