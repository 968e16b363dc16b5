# OUTLINES OF THE FIVE-LEVEL DERIVATIVE
# Read after flow/outline.mk by the derivative's levels (prs_lane5, prs_top5), whose values these replace;
# every other figure there holds for both depths. Sizes in um, on the 0.054 um site and 0.27 um row grid.
#
# The lane is sized to 46% utilization by the project's rule, macros and placed cells over the core. Its
# 19 macros take 7,826.7 um2 (the four-level 7,124.5 and a fifth 16.72 x 42 tree bank). Its placed cells
# are estimated at 4,784 um2: the synthesized standard-cell area at five levels, 3,807 um2, times 1.2567,
# the four-level lane's placed area over its synthesized one (4,608.2 over 3,666.6 um2, run R3). The
# core is then 27,413 um2. Its height follows from the top's aspect: with the four-level rows, channels
# and strips the top is 4 x LANE_HEIGHT + 130.14 um high and LANE_WIDTH + 21.6 um wide, and 1.5:1 with
# that core asks for a lane core of about 89.3 um, taken as 331 rows (89.37 um). The core width is then
# 306.774 um (5,681 sites).
export LANE_WIDTH = 308.934
export LANE_HEIGHT = 91.53
export TOP_WIDTH = 330.534
export TOP_HEIGHT = 495.72

# TOP ROWS
# The four-level rows and channels with the taller lane: channels of 10.8, 11.88, 11.988 and 10.8 um
# from south to north, and the APB strip of 18.75 um above lane 0. An R0 lane stands on a multiple of
# the M4 pitch (0.048 um). A lane mirrored about x puts its pins on the top's tracks when its lower edge
# plus its height is an odd multiple of half that pitch, which the lane's height (not a multiple of the
# pitch) moves off the four-level 2.184 um by 6 nm. The merge stands on a multiple of 0.192 um, as in the
# four-level top, and as far east as keeps its east strip under 12 um.
export LANE3_Y = 2.190
export LANE2_Y = 104.526
export MIDDLE_Y = 207.936
export LANE1_Y = 283.104
export LANE0_Y = 385.440
export MERGE_X = 112.320

# LANE LINKS
# The merge is the four-level hard block, so its link pins stand where they stood against its own lower
# left corner; the lanes' link pins follow it east by 6.912 um (36 x 0.192).
export LINK_X0 = 192.924

# RESERVED M7
# A third of the wider top's tracks: ten bands of 11.04 um at the four-level pitch (110.4 of 330.534 um,
# 33.4%), leaving 2.76 um between bands for the supply straps.
export M7_BAND_WIDTH = 11.04
