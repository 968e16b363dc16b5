Lane global-route overflow
==========================

The lane's macros stand in columns (flow/prs_lane/macros.tcl). Until this
change every column was stacked up from the core's bottom edge, so the
macros' bottom edges sat at y 1.104 and only a 1.1 um strip without rows lay
between them and the die's south edge. The SRAMs block M1 to M4, so over a
column M6 is the only horizontal layer, and in the strip below it M2, M4 and
M6 are all free.

The integrated release 1.1 lane ended global routing with 53 tracks of
overflow (M2 2, M4 8, M6 43). Detailed routing cleared it, but it started
from an overflowing route. The runs below are the lane from floorplan to
global route with ``make NUM_CORES=4 grt-prs_lane``, and ``make NUM_CORES=4
final-prs_lane`` for the version kept:

- L0: the integrated lane (commit ``9b3683f``), with the same global-route
  figures as the copy built at 6 threads
- L1: every column raised by up to 1.75 um, as far as its top allowed
  (commit ``9b3683f`` with that change, not committed)
- L2: the columns from the field table east raised 1.7 um, the header
  columns left down (commit ``1982528``)

Cause
-----

Entries of the congestion report after power recovery in run L0::

  comment: capacity:25 usage:26 congestion:1
  bbox = (114.0000, 0.0000) - (114.5700, 0.5700) on Layer -
  comment: capacity:22 usage:23 congestion:1
  bbox = (145.3500, 0.5700) - (145.9200, 1.1400) on Layer -
  comment: capacity:22 usage:24 congestion:2
  bbox = (239.9700, 0.5700) - (240.5400, 1.1400) on Layer -
  comment: capacity:6 usage:7 congestion:1
  bbox = (114.0000, 9.1200) - (114.5700, 9.6900) on Layer -

We read the capacity and usage of every gcell by layer from the router's
grid in the global-route database, as the flow's report does, and the
wires from the route guides. Of the 53 tracks, 45 lie on the edges of the
columns east of x 110: the field table's pin edge (x 114, 12 tracks), the
first tree column's pin edge (x 145 to 148, 17), the second tree column
(x 191 and 208, 10) and the vector columns (x 240 and 256, 6). Twelve of
them lie in the strip below the macros (y 0 to 1.14). The other 8 lie at the
header columns (x 49 to 66, y 36 to 59).

The straps, their vias and the halo take no more tracks at a column's edge
than inside it. In every gcell over a column the grid's usage exceeds the
guides' wires by the same 3 M6 tracks, which is the 25% layer adjustment.
The extra track at an edge is a wire that turns there from the strip or the
channel onto the column.

The wires come from two sources:

- 666 nets have pins both west of the field table and east of the first
  tree column: 128 of the table's read data, 121 of its write data, 56 of
  the vector banks' write data and 313 between cells. The extract stage's
  key and data flops (``s6_key``, ``s6_ext_data``) are placed on the bottom
  rows of the tree channel (x 152 to 184, y 1 to 5), and the logic that
  drives them on the bottom rows of the west channel (x 101 to 110). Their
  shortest way across is the strip. All 10 nets on M4 at the field table's
  edge in the strip (x 114, y 0) are such nets. At x 130 the strip was full
  on every layer (M2 10, M4 9 and M6 6 tracks a gcell, the adjusted
  capacity), and so was M6 over the lower half of the column (y 0 to 47) in
  every row clear of the straps. The upper half had room.
- Link bit i leaves the south edge at x 186.012 + 0.192 i on M5, so bits 29
  to 116 lie under the second tree column and bits 283 to 370 under the
  vector columns. Those pins can only be reached through the strip or down M5
  over the macro from M6. At x 240, y 0.57, 6 of the 10 M2 wires are link
  bits (``link_vector[289]`` to ``[308]``).

The strip was a two-gcell channel with no rows that carried this crossing
traffic and these link pins, and it overflowed where its wires turned at the
columns' edges.

Change
------

The columns from the field table east now stand 1.7 um above the core's
bottom edge (macros at y 2.784). This is all the room that the tree column
leaves below the core's top edge. The strip below them is 2.8 um, about five
gcells. It still has no rows, since the rows keep 2 um from a macro. The
columns that stand back to back keep the same lift, so the gaps between
their stacked macros stay in line. The header columns stay at the bottom,
because their tops have only 1.1 um of room and their overflow is not at
the bottom.

Run L1 raised every column as far as its top allowed. The header columns
then stood at 2.160 and 2.832 um on either side of x 57.8. Their stacking
gaps no longer lined up, and overflow at the header columns rose to 20
tracks. The outline, pins, macro orientations and the supply grid's
settings are unchanged, and ``make check-floorplan-prs_lane`` passes on run
L2 (utilization 45.9% at placement).

Results
-------

.. list-table:: The lane at global route and after detailed routing
   :header-rows: 1

   * - figure
     - L0 (before)
     - L1 (all columns)
     - L2 (kept)
   * - overflow (tracks)
     - 53
     - 20
     - 13
   * - by layer
     - M2 2, M4 8, M6 43
     - M4 1, M6 19
     - M4 1, M6 12
   * - at the columns east of x 110
     - 45
     - 0
     - 1
   * - at the header columns
     - 8
     - 20
     - 12
   * - setup WNS at global route (ps)
     - +12.2
     - +17.9
     - +7.9
   * - hold WNS at global route (ps)
     - +7.9
     - +5.8
     - +5.3
   * - cells at global route
     - 29,791
     - 31,340
     - 29,875
   * - cell area at global route (um2)
     - 4,714.4
     - 4,827.6
     - 4,715.3
   * - hold buffers at the clock tree
     - 385
     - 558
     - 311
   * - utilization at global route
     - 46.5%
     - 47.0%
     - 46.5%
   * - setup / hold WNS, final (ps)
     - +23.2 / +4.7
     - not routed
     - +14.9 / +2.1
   * - router violations, first pass / end
     - 3,970 / 0
     - not routed
     - 3,728 / 0
   * - routed wire length (um)
     - 349,874
     - not routed
     - 342,658
   * - static IR drop, VDD / VSS
     - not run (release 1.0: 0.64% / 0.59%)
     - not run
     - 0.57% / 0.53%

Run L2 at the default 6 threads gave the same global-route database, byte
for byte, as at 4. Its IR figures come from ``signoff run
signoff/prs_lane.toml --only ir`` with an output folder of its own. The
check passed against its limit of 1.0% (VDD 3.96 mV and VSS 3.72 mV, both
at ``clkbuf_leaf_17_clk`` near x 30.6, y 37). That run is SIGNOFF PARTIAL, not
a sign-off.

Open and not run
----------------

- The overflow is not zero. Twelve tracks remain on M6 at the header
  columns' pin edges (x 49 to 51 and x 65.6, y 29 to 48), where the traffic
  across the two header columns that stand back to back fills M6. One more
  track remains at the first tree column (x 147, y 5.7). Lifting the header
  columns gives no gain (run L1). Detailed routing clears the rest.
- The wider strip under the field table and the first tree column is again
  at its adjusted capacity in all five rows at x 130. The crossing traffic of
  the extract stage remains, and the change gives it room but no margin.
- Setup margin fell: at the clock tree from +28.7 to +5.8 ps (the scan
  enable to a header bank's write gate), at global route from +12.2 to +7.9
  ps (ending at ``s6_ext_data[8]``), and final from +23.2 to +14.9 ps. Final
  hold fell from +4.7 to +2.1 ps. All of them are still met.
- Each run is one placement. Run L1 shows that moving the macros changes
  placement and repair by far more than this change's own effect on cells
  (+1,549 cells there against +84 here).
- The sign-off's timing alone (``signoff run --only slack``) on L2's final
  layout gave setup +22.3 ps at SS and hold +3.7 ps at FF (I1's lane: +28.5
  and +2.5 ps). It is no sign-off. The layout was built at commit ``1982528``.
- Not run: the lane's whole sign-off, equivalence, scan shift, flat timing,
  and the merge and the top. The lane's views change with the macro
  positions, so the top has not been rebuilt against them.
