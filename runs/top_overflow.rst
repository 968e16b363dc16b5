Top global-route overflow
=========================

The top's final variant ends global routing with 71 tracks of overflow on 71
gcell edges, although detailed routing then finishes clean. Every edge over
its capacity is horizontal, in the two channels beside the middle row, and
all but one of the report's 53 entries lie in one column two gcells wide
(x 150.48 to 151.62). The
figures below are of the base top routed again at HEAD (commit ``e5f7df3``,
the top of run G1 on the partitions of run G1, 6 threads). The tries T1 to T3
ran on the same commit with changes to the top's placement scripts that were
not kept.

Two entries of the congestion report after power recovery::

  comment: capacity:22 usage:25 congestion:3
  bbox = (151.0500, 272.4600) - (151.6200, 273.0300) on Layer -
  comment: capacity:24 usage:26 congestion:2
  bbox = (151.0500, 190.9500) - (151.6200, 191.5200) on Layer -

The overflow grows with each repair of the global-route step. The first route
after the tree leaves 10, design repair 35, timing repair 83 and power
recovery 71. Timing repair adds 1,846 hold buffers there, on top of the 1,610
of the tree stage, because the clock skew of ``clk`` grows from 22.7 ps on
placement estimates to 75.2 ps on global-route wires.

Diagnosis
---------

The column is the west end of the retiming registers. In both channels the
four lanes' retiming stages (2,184 cells with their clock gates)
and the answer select of the access logic are packed from x 147 to 197, the
whole height of the channel, while the channels west of x 147 hold few cells.
The picture of the global-route layout shows this. The column also lies under
the M7 gap between the last reserved band's strap pair and the first dense
pair (about x 149.5 to 154.7), where nets that cross the merge and lanes 1
and 2 drop into the channels.

We counted the signal tracks of the horizontal layers across the column and
what blocks them. A track counts as blocked where any shape on it, with the
layer's spacing, lies in the column.

.. list-table:: Horizontal tracks across x 150.48 to 151.62
   :header-rows: 1

   * - channel
     - layer
     - tracks
     - free
     - blocked by
   * - south (y 190.1 to 202.0)
     - M2
     - 308
     - 104
     - cell pins and obstructions 165, rails 37, block edges 2
   * -
     - M4
     - 247
     - 247
     -
   * -
     - M6
     - 185
     - 173
     - M6 straps 12
   * - north (y 265.2 to 277.2)
     - M2
     - 311
     - 132
     - cell pins and obstructions 140, rails 37, block edges 2
   * -
     - M4
     - 250
     - 249
     - block edge 1
   * -
     - M6
     - 188
     - 168
     - M6 straps 18, block edges 2

Neither the dense M7 pairs nor the M5 straps take a horizontal track there.
The M5 straps are left out from x 147 to 169, and the M7 pairs reach M6 only
on the M6 straps. The loss is on M2, under the packed registers. Ten microns
to the west (x 140.2 to 141.4), where the channels hold few cells, 263 and 249
M2 tracks are free.

The demand comes from the route guides. The number of horizontal guide
segments that cross a cut of the channel peaks at the column:

.. list-table:: Horizontal wires across a cut of the channel (M2 + M4 + M6)
   :header-rows: 1

   * - cut at x
     - 131.1
     - 145.4
     - 151.1
     - 156.2
     - 171.0
     - 190.4
   * - south
     - 199
     - 229
     - 437
     - 372
     - 294
     - 247
   * - north
     - 287
     - 320
     - 463
     - 400
     - 312
     - 175

At the peak, M4 carries 194 (south) and 195 (north), about 80% of its tracks,
and M6 133 and 131, about 70%. M2 cannot take the rest under the cells. Of the 463 nets across the north column, 131 have a hold buffer at one
end, 80 belong to the answer select, 51 to the command bus, 31 reach a
partition's pin and 29 are clock nets. 76 of them (41 in the south) also have
pins in the other channel, so they cross the merge. About 340 M7 segments
cross the merge in all, 47 of them between x 145 and 155. The
registers of one lane are split between the channels: 77 of lane 1's 256
answer registers stand in the south channel, and 53 of lane 2's and 48 of
lane 3's in the north. The select's two halves are split the same way (an
AND-OR of lanes 2 and 3 in the south feeds the one of lanes 0 and 1 in the
north).

The cause is therefore cell density where the buses turn: the retiming banks
take the M2 tracks at their west end, just where the wires that cross the
merge in the M7 gap come down, and where the hold buffers that find no room
beside their registers leave the bank. The layer adjustment of 0.10 is not
the cause. Every edge over its capacity still has free tracks, and the
adjustment was left as it is.

Tries
-----

T1 kept each lane's retiming stages in a region over the channel that its
table pins face (lane 0 above lane 1, lane 1 and lane 2 beside the middle
row, lane 3 below lane 2), and added the answer select to the access logic's
region in the middle row (405 cells, found from the answer register back to
the registers that feed it). The reason was to halve the registers at the
column and to take the select's nets off the merge. The placer placed each
region as a problem of its own and spread its registers along the whole
channel, many of them west of x 100, far from the table pins. The wires of
lane 3 then crowded the west end of the channel below lane 2, where global
routing could not finish.

T2 kept the retiming stages of lanes 0 and 1 in the channel under lane 1 and
those of lanes 2 and 3 in the channel above lane 2, with a placement blockage
over the column (x 149.5 to 155, both channels). Detailed placement stopped
on 38 tap cells under the blockage, before any routing.

T3 was T2 with the tap cells' column left out of the blockage. The two
channel regions again spread their registers over the whole channel, most
command registers of lanes 0 and 3 near the east strip (x 250 to 311), and
global routing could not finish at the east strip.

.. list-table:: Base and tries, the top's final variant
   :header-rows: 1

   * - figure
     - base
     - T1
     - T2
     - T3
   * - setup / hold at placement (ps)
     - +76.3 / +20.2
     - -16.7 / +14.1
     - stopped
     - -173.0 / +12.0
   * - setup / hold after the tree (ps)
     - -54.2 / +7.2
     - -257.4 / +0.9
     -
     - -260.9 / +4.9
   * - skew of ``clk`` after the tree, SS (ps)
     - 22.7
     - 296.5
     -
     - 257.4
   * - hold buffers of the tree stage
     - 1,610
     - 3,486
     -
     - 2,394
   * - global route
     - 71 tracks on 71 edges
     - failed, 15,011 tracks on 11,052 edges
     -
     - failed, 15,472 tracks on 11,839 edges

None of T1 to T3 reached zero overflow, so none was routed to the end.

T4 to T6 ran after the hold ECO stage was added (commit ``af83912``), with
the blockage over the column alone and no region for the retiming stages.

- T4: a hard blockage over x 149.5 to 155 in both channels, the tap column
  left out. Overflow fell to 5, but the tree builder could not place its
  buffers there, and the register skew of ``clk`` after the tree rose from
  22.7 to 127.4 ps (168.2 ps at the end).
- T5: the same blockages made soft (``setSoft``), so that the global placer
  keeps logic out and the tree's and the repairs' buffers may still stand
  there. Overflow 2, skew after the tree 51.0 ps.
- T6: T5, with the top logic's region kept 3 um (was 1 um) from the merge and
  from the channel under lane 1, because the two edges left in T5 were
  vertical, at the region's corner beside the merge (x 102 to 104.3, y 264).
  The two edges stayed where they were (capacity 24 and 12, one track over
  each), but the tree came out with 11.7 ps of skew. T6 is kept.

.. list-table:: Base and T4 to T6, the top's final variant
   :header-rows: 1

   * - figure
     - base
     - T4
     - T5
     - T6
   * - setup / hold after the tree (ps)
     - -54.2 / +7.2
     - +3.0 / +7.6
     - -76.5 / +7.1
     - -19.1 / +8.6
   * - skew of ``clk`` after the tree / at global route, SS (ps)
     - 22.7 / 75.2
     - 127.4 / 239.8
     - 51.0 / 107.5
     - 11.7 / 49.5
   * - setup / hold at global route (ps)
     - -92.1 / +1.0
     - -27.7 / +5.0
     - -95.3 / +2.7
     - -91.4 / +5.2
   * - global-route overflow
     - 71
     - 5
     - 2
     - 2
   * - hold ECO cells, router violations
     - 36, 0
     - 169, 0
     - 17, 0
     - 21, 0
   * - cells at the end
     - 14,575
     - 12,968
     - 13,356
     - 14,567
   * - flow setup / hold at the end, extracted (ps)
     - -14.8 / +10.0
     - +45.2 / +10.0
     - -28.0 / +10.1
     - -5.5 / +10.1

The flow's worst setup at the end is the reset input's maximum delay to the
APB clock domain in every column, a path that the sign-off times with its own
budget. The base column is the top of run G1 with the hold ECO stage.

What failed and what stays open
-------------------------------

- A region in the top's placement is placed on its own and its cells spread
  over the whole region at the target density. A region as long as a channel
  (300 um) therefore pulls the retiming registers away from the table pins,
  which cost more than 200 ps of setup and scattered the gated clocks. A
  region for the retiming stages must be bounded in x as well, to about the
  span that the base placement gives them (x 145 to 200).
- A hard placement blockage must leave out the tap cells, because detailed
  placement refuses fixed cells under one.
- Keeping the answer select with the access logic doubles the answer wires in
  each channel (two lanes of 128 bits instead of one select output), so it
  should not be tried without the registers being held near the pins.
- The skew of ``clk`` grows by 52 ps from the tree to global route, which
  costs 1,846 hold buffers in the channels. This was not looked into.
- With T6 the top's overflow is 2, on two vertical gcell edges at the top
  logic region's corner beside the merge, one track over each; what takes
  their capacity was not found. Detailed routing still starts from a route
  with overflow.
