# OUTLINES
# Sizes in um, on the 0.054 um site and 0.27 um row grid. Every partition keeps 1.08 um between die and core.
export LANE_WIDTH = 301.32
export LANE_HEIGHT = 88.56
export MERGE_WIDTH = 206.658
export MERGE_HEIGHT = 63.18
export TOP_WIDTH = 322.92
export TOP_HEIGHT = 484.38

# TOP ROWS
# Lower left corners of the partitions in the top. The west and east strips and the channels between the
# lanes are about 10.8 um, and the two channels beside the middle row, which carry the table buses of two
# lanes each, 11.9 um. The APB strip above lane 0 takes the rest. The corners put every pin of a partition on
# a track of the top: an R0 lane on a multiple of the M4 pitch, a lane mirrored about x half a pitch off
# it, and the merge, which has pins on M4 and M6, on a multiple of both pitches (0.192 um).
export TOP_STRIP = 10.80
export LANE3_Y = 2.184
export LANE2_Y = 101.544
export MIDDLE_Y = 201.984
export LANE1_Y = 277.152
export LANE0_Y = 376.512
export MERGE_X = 105.408

# LANE LINKS
# Link bit i of a lane leaves its south edge at LINK_X0 + i * LINK_PITCH (lane coordinates), on M5. The
# merge takes links 0 and 2 one track west of that x and links 1 and 3 one track east.
export LINK_X0 = 186.012
export LINK_PITCH = 0.192

# RESERVED M7
# A third of the M7 tracks over the top is kept free for buses of the chip that pass over the block: ten
# bands of 10.8 um at a 13.8 um pitch, between the west strip and the table-access pins (lane x 140 on),
# away from the link corridor (lane x 186 to 297). The top's M7 supply straps stand in the 3 um between
# bands and continue at that pitch to the east.
export M7_BAND_X0 = 12.00
export M7_BAND_WIDTH = 10.80
export M7_BAND_PITCH = 13.80
export M7_BAND_COUNT = 10

# STREAM AND VECTOR PINS
# Stream bit i enters a lane's west edge at STREAM_Y0 + i * STREAM_PITCH on M4. Vector bit i leaves the
# merge's east edge at VECTOR_Y0 + (i / 2) * VECTOR_PITCH, even bits on M4 and odd bits on the next M6
# track above. The top's ports stand across from them.
export STREAM_Y0 = 5.004
export STREAM_PITCH = 0.288
export VECTOR_Y0 = 3.036
export VECTOR_PITCH = 0.192
