# Routing tracks

source $::env(PLATFORM_DIR)/make_tracks.tcl

# Move the horizontal met3 tracks by 0.17 um onto every other met1 track. A via
# stack from a cell pin on a met1 track then meets a met3 track without a met2
# jog, which the upper clock nets may not have. Cells of those nets stand in R0
# rows, where their pins' met1 tracks are the ones met3 now meets. Pins keep
# the kit's met3 grid (see footprint.tcl).
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer met3]
odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.51 -y_pitch 0.68
