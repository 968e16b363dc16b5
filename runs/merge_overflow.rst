Merge global-route overflow
===========================

The merge's crossbar stage takes the 512-bit stage vector (``stage_vector_q``)
and gives each of the 16 output containers, in two 16-bit halves, one of the
16 input containers, as the tenant's select word (``select_word_q``) says.
Synthesis makes every output bit an AND-OR multiplexer (2,112 AO221 and 2,112
AO32 cells, closed by 527 OR4). Each bit of the stage vector therefore drives
the same bit of all 16 containers, through an inverter or a buffer, on a net
of 17 to 31 pins. The crossbar, found as the fan-out of the two stage
registers up to the next register, has 6,342 cells at global route.

The base merge ends global routing with 16 tracks of overflow on 15 gcell
edges, all horizontal. Detailed routing clears them (no violation in run
G4), but it starts from a route with overflow. The figures below are of the
full base run G4 (commit ``f803f84``, 6 threads) and of three runs of the
merge from synthesis to global route on commit ``a994c99``, each as
``make NUM_CORES=3 MERGE_CROSSBAR_PADDING=N grt-prs_merge``:

- X0: the variable left out, so the crossbar padding is off (the default)
- X1: N = 2, two free sites each side of every crossbar cell
- X2: N = 1, one site each side

X0 came out identical to G4, file for file from the netlist to the
global-route DEF, so the thread count did not change the results and the
option, when off, leaves the frozen flow as it was.

Cause
-----

Two entries of the congestion report after power recovery in run G4::

  comment: capacity:21 usage:23 congestion:2
  bbox = (108.8700, 26.7900) - (109.4400, 27.3600) on Layer -
  comment: capacity:19 usage:20 congestion:1
  bbox = (108.8700, 18.2400) - (109.4400, 18.8100) on Layer -

The placer puts the crossbar in two blocks, a west one (x 93 to 115) and an
east one (x 147 to 168). Of the 16 tracks, 14 lie in the west block on the
gcell columns at x 104 and x 109, one in the east block at x 158 and one at
x 174 near the south edge. Each of these columns holds an M5 strap pair
(x 103.98 and 104.17, 109.38 and 109.57, 157.98 and 158.17, 174.18 and
174.37). The first global route, before repair, gives the same picture: 27 of
its 31 entries lie on a strap column and the other 4 on the column beside
one. At each strap the grid drops a via stack to every M2 rail of its net,
and the M4 landing of each stack (0.104 by 0.024 um) stands in the way of
horizontal M4 wires at the rail. We did not print the capacity of every
gcell column, so the tracks that the straps take are inferred from the
shapes, not counted.

The nets over the overflowing edges are mostly the stage vector's broadcast
nets. Of the 171 nets with three pins or more there, 124 are driven from
``stage_vector_q`` (an inverter or buffer driving 16 to 30 multiplexers) and
16 come from the select words. The closure record (Closure pass, section
Global-route overflow) put the overflow on the crossbar's decoded selects,
which does not hold for the layout of run G4.

Change
------

``MERGE_CROSSBAR_PADDING`` (flow/prs_merge/config.mk, 0 by default) sets the
sites kept free each side of every crossbar cell. When it is not 0, a hook
before global placement finds the crossbar from the two stage registers and
pads its cells, and the value enters the stamp of the placement stage. Global
placement counts the padding as cell width. Detailed placement does not keep
it, and legalization abuts 2,181 pairs of crossbar neighbours in X1 against
2,789 in G4. Two sites add about half of the crossbar's mean cell width of
0.436 um, one site a quarter.

Results
-------

.. list-table:: The merge at global route
   :header-rows: 1

   * - figure
     - G4 (base)
     - X1 (2 sites)
     - X2 (1 site)
   * - overflow after power recovery
     - 16 tracks on 15 edges
     - 11 on 11
     - 5 on 5
   * - where
     - west block, strap columns x 104 and 109 (14), east block x 158 (1),
       x 174 (1)
     - east block x 158 (4), north edge x 87 and 104 (7)
     - west block x 109 (2), north edge x 92 (3)
   * - overflow of the first global route, before repair
     - 31
     - 15
     - 14
   * - wire length of the first route (um)
     - 454,110
     - 487,956
     - 465,790
   * - setup WNS / TNS (ps)
     - +15.4 / 0
     - -10.4 / -18.7
     - +13.5 / 0
   * - hold WNS (ps)
     - +6.7
     - +6.8
     - +5.0
   * - cells after placement
     - 30,520
     - 30,727
     - 30,868
   * - cells at global route
     - 36,926
     - 40,701
     - 37,297
   * - hold buffers of the tree stage
     - 5,218
     - 8,026
     - 5,470
   * - utilization after placement / at global route
     - 50.4% / 54.7%
     - 50.3% / 56.8%
     - 50.3% / 55.1%
   * - floorplan and scan check, placement check
     - pass, clean
     - pass, clean
     - pass, clean

Slacks are the flow's own at global route (setup at SS, hold at FF), cell
counts are the stage summaries' and utilization is the one that detailed
placement prints. The floorplan and scan check of G4 was run on the
placement of X0, which is the same file. The placement check
(``check_placement``) was run on the placed and the global-route databases
of all three, and failed as it should on a copy with one register moved off
its site.

X1 cleared the west block, which spread west to x 88. The east block stayed
where it was, and its column at x 158 rose from 1 to 4 tracks. Seven new
tracks appeared at the north edge, at the west end of the lane links' pins
(from merge x 91.4 eastward). They are on 2-pin nets from the link input
buffers, which stand beside their pins, to the lane buffers' link registers,
or their hold buffers, 30 to 100 um further west. The lane-buffer logic
moved west with the crossbar (the link registers' mean x went from 124.2 to
119.9 um).

The worst setup slack fell by 26 ps. In every run the worst path is a link
valid input into its lane's link clock gate, in X1::

  Startpoint: link1_valid (input port clocked by clk)
  Endpoint: g_lane[1].u_buffer.u_link_gate.u_cell
                               -10.4   slack (VIOLATED)

Against G4 the gate's clock came 10 ps earlier and the input's reference
11 ps later. The tree stage added 2,808 more hold buffers, nearly all on the
scan inputs of the lane buffers' registers (6,472 against 3,678). Scan
chains are stitched by place after the first global placement, before the
padding acts, and the hops over 20 um rose from 29 to 64.

X2 was run because X1 cleared the west block but moved the logic around it.
Half the padding was meant to keep part of that relief with less movement.
It left 5 tracks, 2 on the west block's column at x 109 and 3 at the west end
of the link pins, with setup and hold close to the base and 371 more cells.

Neither value removed the overflow, so the option stays off and the base
build is unchanged. X2 is the better of the two, but it still moves part of
the overflow onto the lane links at the north edge.

Third try: half the M5 straps (run X3)
--------------------------------------

Release 1.1 took most hold buffers out of the merge (scan order by the clock
tree, link budgets from flat timing), and the merge of the integrated flow
(commit ``9b3683f``, 6 threads) ended global routing with 25 tracks over: M2
4, M3 1 and M4 20, counted on the router's gcell grid. Its congestion report
put 21 of them on the strap columns again, at x 103.2 to 104.3 and 108.9 to
109.4 in the crossbar's west block and at x 157.3 to 158.5::

  capacity:21 usage:22 congestion:1
  bbox = (108.8700, 17.6700) - (109.4400, 18.2400) on Layer -

The merge's static drop was 0.16% against its 1.0% share, so its M5 straps
were set to twice the lane's pitch (10.8 um, ``PDN_M5_PITCH`` in the merge's
configuration). The strap pairs at x 104 and every other column are gone,
and with them the via stacks to each M2 rail whose M4 landings blocked the
horizontal M4 tracks. The lane keeps 5.4 um.

.. list-table:: The merge of the integrated flow, before and after (6 threads)
   :header-rows: 1

   * - figure
     - M5 pitch 5.4 um
     - X3, M5 pitch 10.8 um
   * - overflow at global route
     - 25 (M2 4, M3 1, M4 20)
     - 15 (M2 3, M4 11, M6 1)
   * - setup / hold WNS at global route (ps)
     - +10.4 / +5.9
     - +14.9 / +6.8
   * - cells at global route
     - 31,798
     - 32,280
   * - utilization after detailed placement
     - 51.7%
     - 51.8%
   * - router violations, final setup / hold (ps)
     - 0, +21.2 / +7.6
     - 0, +34.7 / +5.4
   * - static drop (``signoff run --only ir``)
     - not run
     - 0.43% (limit 1.0%)

Eleven of the 15 tracks lie on the column at x 108.9 to 109.4, next to the
remaining strap pair of the west block; the others are single edges at x
119.7, 130.5, 141.4 and 162.5. Detailed routing cleared them. The overflow
is lower, but not zero, so the item stays open with 15 as its best figure:
the crossbar's broadcast nets still cross a strap column in its west block,
and a wider pitch would leave no strap over parts of the crossbar. The
change stays, because it also left timing at global route better.

Not run and open
----------------

- Detailed routing, sign-off and the top were not run with X1 or X2, so
  whether detailed routing clears their overflow is not known.
- Other placer seeds were not tried. The effect of one site may lie within
  the spread that a seed gives.
- The capacity of each gcell column was not printed, so the loss at the M5
  straps is inferred from the via shapes. Fewer M2 to M5 connections under
  the crossbar would change the merge's grid and were not tried.
- The flow counts the overflow from the congestion report after power
  recovery and reads 0 when that file is missing. None of these runs met
  that case, but a missing report would read as no overflow.
