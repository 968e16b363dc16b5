Static drop at line rate
========================

The requirements set static IR drop at 2.5% of the supply on each rail,
shared as 1.0% within a partition and 1.5% in the top's grid. Sign-off's
power and drop checks used to average the whole workload run, in which the
lanes parse in 5,615 of 17,551 cycles; the rest is reset and table load.
Every sign-off configuration now counts activity over the workload's parse
window (``[power] from_ns`` and ``to_ns``, written by ``make power-window``
from the counted workload run): 9,879 to 14,567 ns at four levels and
11,358 to 16,052 ns at five. There the lanes start a transition in nearly
every cycle, and the block draws 361 mW in place of 161.5 mW. The SRAMs'
power is the kit's placeholder views' at the workload's activity, so every
drop figure here is an estimate on those views.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
   * - DR0
     - ``b7cfb89`` with the window
     - lane and merge with the grids of release 1.2, routed, ``signoff run
       --only power,ir``
   * - DR1, DR2
     - ``b7cfb89`` with the window
     - the lane with the M5 straps over its SRAMs at 2.7 and at 1.8 um,
       routed, ``--only power,ir``
   * - R4
     - ``bca28bf``
     - the four-level base and ECO revision, ``make signoff
       SIGNOFF_ARGS=--record`` in the development build (runs/release_1_3.rst)
   * - RL5
     - ``bca28bf``
     - the five-level derivative, ``make signoff5 SIGNOFF_ARGS=--record``
       from a clean checkout (runs/release_1_3.rst)
   * - TG
     - ``bca28bf`` with the grid set through the environment
     - the top's grid on its floorplan, with the line-rate power of R4's and
       RL5's runs (``make top-drop`` on a floorplan database)
   * - TW4, TW5
     - ``bca28bf`` with grid TG-W set through the environment
     - the four-level and five-level final tops with grid TG-W on R4's and
       RL5's partitions, each in a build folder of its own
   * - TW6 to TW8
     - ``03daa55`` to ``1a3caa8``, each with the five-level top's settings of
       its commit
     - the five-level final top on RL5's partitions in TW5's build folder
       (``make final-prs_top5 VARIANT=5``)
   * - R5
     - ``666f50c``, brought to ``282aac5`` (the five-level pending row
       only) while it ran
     - the four-level base and ECO revision, ``make signoff
       SIGNOFF_ARGS=--record`` from a clean checkout (runs/release_1_3.rst)
   * - RL6, RL6b
     - ``666f50c``, brought to ``282aac5`` during the top's sign-off
     - the five-level derivative, ``make signoff5 SIGNOFF_ARGS=--record``
       from a clean checkout, and the five-level top's sign-off again on the
       same layout (runs/release_1_3.rst)

Partitions
----------

In DR0 the lane dropped 1.42% on both rails at the centre of its context
RAM (``u_context_ram.u_macro``, at 63.1, 66.9 um), then 1.23% and 1.16% at
header banks 7 and 6 and 0.98% at vector bank 2, all at SRAMs. The drop
analysis feeds an SRAM's current in at its centre, onto the M4 supply bar
there, and the grid's M5 straps over the SRAMs stood at the core's 5.4 um
pitch. At 2.7 um the lane dropped 0.71%, with its SRAMs no longer the only
worst points (0.56% at header bank 7, 0.51% at cells of the fetch stage),
and at 1.8 um 0.68%. The partition grid takes 2.7 um over the SRAMs
(flow/partition_pdn.tcl, commit ``bca28bf``), which also lowered the lane's
global-route overflow from 23 to 11 (M4 2, M6 9); at 1.8 um it was 22.

.. list-table:: Partitions' drop at line rate, VDD / VSS (%), at most 1.0
   :header-rows: 1

   * - level
     - power (mW)
     - DR0 (release 1.2 grid)
     - R4 / RL5
     - release 1.2 on the whole workload
   * - ``prs_lane``
     - 86.4
     - 1.42 / 1.42
     - 0.70 / 0.71
     - 0.57 / 0.53
   * - ``prs_merge``
     - 13.3
     - 0.67 / 0.73
     - 0.67 / 0.73
     - 0.41 / 0.35
   * - ``prs_lane5``
     - 91.0
     - not run
     - 0.77 / 0.83
     - 0.56 (DV2)

The merge, which has no SRAM, keeps its grid: its worst point is at the
core's east end beyond its last M5 strap pair (x 205 um), 0.73% on VSS.

Top
---

R4's top dropped 1.60% on VDD and 1.79% on VSS, both at lane 0's centre
(161.46, 419.0 um), and RL5's 1.52% and 1.67% at lane 3's (165.27, 48.5 um),
against 1.5%. The drop analysis feeds a partition's whole current, 124 mA
for a lane at line rate, in at one node at the partition's centre, on the
partition's M6 strap nearest to it. The top's own cells drop at most 0.84%.

``make top-drop`` (scripts/top_drop.py) repeats the analysis on the top's
layout with the same solver, resistances (the platform's set_layer_rc
figures), feed points and power. With ``TOP_DROP_MODE=point`` it feeds the
partitions in as sign-off does and gave R4's figures again to 0.001 points
(1.605% and 1.791%). In its own mode it spreads each partition's current
over the partition's M6 supply straps, in equal shares every 5.4 um where
the top's grid meets them. That gave 1.62% and 1.83%, at lane straps
around x 187 um: the top's M7 straps left a 41 um gap from x 162 to 203,
where the table buses of lanes 0 and 3 climb over lanes 1 and 2 on 257 to
272 of the layer's tracks. So the top's grid, not the way the analysis feeds
the partitions in, is what misses.

Grid trials on the floorplan (run TG) take a few minutes each and gave R4's
sign-off figures again from the four-level floorplan (1.604% and 1.790%):

.. list-table:: Top drop at line rate on the floorplan, VDD / VSS (%), at most 1.5
   :header-rows: 1

   * - grid
     - as sign-off feeds the partitions
     - partitions spread over their straps
   * - four levels, R4's grid
     - 1.60 / 1.79
     - 1.62 / 1.83
   * - M9 2.0 um wide, with a second set half a pitch over
     - 1.43 / 1.54
     - 1.53 / 1.73
   * - and two M7 pairs at the band pitch in the gap
     - 1.41 / 1.52
     - 0.95 / 1.41
   * - two gap pairs and three narrow M7 pairs east of the centre line, M9
       as in R4
     - 1.37 / 1.68
     - 1.07 / 1.57
   * - all three (grid TG-W)
     - 1.30 / 1.44
     - 0.95 / 1.41
   * - five levels, RL5's grid
     - 1.52 / 1.67
     - 1.37 / 1.66
   * - five levels, grid TG-W
     - 1.18 / 1.39
     - 0.89 / 1.42

The M8 straps already stand at the layer's widest (2.0 um) at full density.
M9 has no width limit, and 2.0 um keeps each strap's centre on the bump
columns. Doubling M9 alone barely moves sign-off's figure at the partitions'
centres, where the current climbs from the lane's M6 strap through the
narrow-spaced M7 pairs; the three east pairs give the climb a second side.
The VSS figure stays above VDD at every trial: the VSS bumps of the column
on the centre line stand 19 and 31 um from lane 0's centre, the VDD bump
6 um.

Run TW4 built the four-level top with grid TG-W on R4's partitions. Its
sign-off drop is 1.30% on VDD and 1.44% on VSS, at the merge's and lane 2's
centres, as the floorplan gave, and ``make top-drop`` on its layout gives
0.95% and 1.41% with the partitions spread, at the west edge of lanes 3 and
2. Its global route had no overflow, and its sign-off setup and hold slack
are +76.5 and +9.1 ps. Run R5, ``make signoff`` from a clean checkout with
the grid in the committed configuration, gave the same top to the last
digit (runs/release_1_3.rst).

The five-level top
------------------

The same grid on the five-level top (run TW5, on RL5's partitions) placed,
built its tree and routed, but its routed hold left 481 endpoints under the
hold ECO's 10 ps margin, against 6 in RL5, and the ECO stage, which pads
each with a delay cell, added 70 slew violations and stopped (worst 343 ps
against 320 ps, at port input buffers and ECO cells near lane 2's west
edge). Nearly all were lane stream inputs behind their port delay cells.
Timed on both routed layouts with the flow's extraction at FF, lane 2's
clock pin came 7.6 ps later and the port budgets' reference register 4.0 ps
earlier in TW5 than in RL5, so port paths that the delay cells had brought
to 10 ps of hold on the global routes came out as low as 2.6 ps.

The five-level top's port delay cells therefore aim at 20 ps, the ECO's
margin and that loss (``PORT_HOLD_MARGIN``, flow/prs_top5/derivative.mk,
commit ``ed30d74``). With it, trial TW6 on the same partitions left 12
endpoints to the hold ECO, which added no slew violation. A later trial
(TW7, with a flow-only hold target at the merge's configuration inputs that
this round took back out again) stopped at the tree stage: the register
chain of the scripted clock trunk (flow/clock_trunk.tcl) took the rounded-up
9 stages for 8.1 stages' worth of delay and stayed 15.7 ps late, and the
merge's pin 16.0 ps off at FF against the stage's limit of 15 ps. The chain
now sizes both counts about its estimate and keeps the nearer (commit
``1a3caa8``); trial TW8, with TW7's settings, built it with 7 stages, 0.5 ps off, and every
partition within 2.6 ps.

Run RL6 is ``make signoff5`` from a clean checkout of commit ``666f50c``,
which holds these changes and nothing else for the derivative since RL5.
Its partitions are RL5's to the last digit, and its top drops 1.18% on VDD
and 1.39% on VSS in sign-off, at lane 3's centre, as the floorplan gave;
the hold ECO added 12 cells and no slew violation. Its ECO revision drops
1.18% and 1.39% as well (RL6e). ``make top-drop`` on its layout gives
0.90% and 1.43% with the partitions spread over their straps. The
five-level top's sign-off ran first with the old pending row for its drop,
which sign-off refuses once nothing fails under it; the row went out in commit ``282aac5`` and the same layout's
sign-off ran again (RL6b).

The floorplan trials were run as follows: the top's floorplan stage in a
copy of the build with the grid's variables set (``TOP_M7_EAST_SETS``,
``TOP_M7_GAP_SETS``, ``TOP_M9_WIDTH``, ``TOP_M9_EXTRA``), its DEF turned
into a database by scripts/def_to_odb.tcl, and ``make top-drop``'s script
on it with the power table of R4's or RL5's top run.
