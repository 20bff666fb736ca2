# Routing tracks of the top: the common tracks, with Metal5's half a pitch up
# (0.21 um). The detailed router narrows a trunk to the default width on the
# layer of the pin that it reaches, out to three routing pitches from the pin's
# access point, rounded outwards to the next horizontal track. At the lanes'
# clk pins on their upper edge that ran 2.1 um beyond the pin, past the trunk
# rule's pin access (top run 11). With Metal5's tracks between the others', the
# rounding is at most 0.21 um and the narrow stretch ends 1.5 um beyond the pin.
source $::env(TEP_ROOT)/flow/common/make_tracks.tcl
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $metal5]
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
