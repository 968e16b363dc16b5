Five-level derivative
=====================

The derivative builds the frozen RTL at ``TREE_LEVELS`` = 5 (19 SRAMs a
lane, 76 in the block) beside the four-level release, from one checkout:
``make <target> VARIANT=5`` builds the levels ``prs_lane5`` (module
``prs_lane`` with ``PRS_TREE_LEVELS=5``), ``prs_merge`` (the four-level
merge, its hard block and its runs) and ``prs_top5``. The runs below were
made in one build folder from commit ``038890c`` on, each stage rebuilt when
its inputs changed. Run DV1 is the resulting development build of the base,
signed off level by level. It is not a release run: the release run is
``make signoff5`` from a clean checkout. Run RL5 is that command at commit
``bca28bf``, with power and drop over the parse window and the partitions'
new SRAM straps (runs/release_1_3.rst); the figures below are DV2's.

Netlists at both depths
-----------------------

``make depth-netlists`` (run S5) synthesizes the merge with the derivative's
define and compares the netlists:

::

  depth netlists: prs_lane at four levels is R3's
  depth netlists: prs_merge at four levels is R3's
  depth netlists: prs_top at four levels is R3's
  depth netlists: prs_merge at five levels is the four-level netlist

The merge has no logic that the depth reaches, so the derivative's top
instantiates the four-level merge's hard block with its layout, views and
sign-off run. Its selftest synthesizes the lane at five levels and is
refused as it must be. The four-level ECO lane, rebuilt from its routing
stage after its script learned the depth, gave R3's final DEF byte for byte.

.. list-table:: Synthesis at five levels (sign-off's counts)
   :header-rows: 1

   * - level
     - cells, four levels
     - cells, five levels
     - SRAMs
   * - lane
     - 25,968
     - 26,930
     - 18 / 19
   * - merge
     - 26,016
     - 26,016 (the same netlist)
     - none
   * - top
     - 6,259
     - 6,257
     - 72 / 76 in the lanes

Lane floorplan
--------------

The outline follows the utilization rule of the four-level lane (macros and
placed cells over the core at 46%, flow/outline5.mk). The 19 macros take
7,826.7 um2, and the placed cells were estimated at 4,784 um2 from the
synthesized cell area and the four-level ratio of placed to synthesized
area (1.2567, run R3). The core of 27,413 um2 then takes the height that a
1.5:1 top asks for, 331 rows (89.37 um), and 306.774 um of width. The lane
is 308.934 x 91.53 um (28,277 um2). It placed at 46.6% and routed at 46.8%
(run DL3), against 46.1% for the four-level lane.

Levels 2 and 3 stand in the MY column west of the key channel and levels 4
and 5 in the R0 column east of it, so every bank whose address follows the
key faces that channel. Level 1 is addressed from the tenant base and the
state and takes the third column, whose pins face the vector channel. The
lane grows by that column only. The runs:

- DL1: the arrangement above, with the header columns' gaps widened from
  0.6 to 2.6 um and the columns east of the field table raised 2.9 um
- DL2: DL1 with the rows over level 1's column, above the bank, removed
- DL3: DL1 with only the rows in the lowest 2.6 um above level 1's bank cut
  (the build kept)
- A: the four-level macro script on the same netlist, which puts level 5 in
  the third column (placement only)

.. list-table:: Placed timing at SS into and out of each tree bank (ps, make tree-paths)
   :header-rows: 1

   * - level
     - DL1 into / out of
     - DL3 into / out of
     - A into / out of
     - R3 (four levels)
   * - 1
     - +29.4 / +317.9
     - +46.9 / +306.0
     - +56.6 / +338.1
     - +60.7 / +315.3
   * - 2
     - +89.7 / +331.8
     - +123.6 / +335.7
     - +74.2 / +342.4
     - +109.6 / +313.5
   * - 3
     - +128.7 / +254.6
     - +238.0 / +251.6
     - +88.2 / +294.0
     - +97.1 / +300.3
   * - 4
     - +125.0 / +392.8
     - +94.4 / +363.8
     - +65.5 / +363.9
     - +107.5 / +342.8
   * - 5
     - +95.4 / +374.6
     - +89.3 / +346.2
     - +119.5 / +358.6
     -

Every key-addressed bank keeps at least 89 ps into its pins and 250 ps out
of its read data. Level 1's address is the tightest tree path of the lane,
from the context stage's tenant register across the field table to the
third column. It is met by 29 to 47 ps at placement, against 57 ps where
arrangement A keeps level 1 in the first tree column.

DL1's sign-off failed only its drop check: VSS 1.39% (at most 1.0%) at a
clock buffer at (213.41, 48.06). The first row above level 1's bank has its
lower rail on the edge of the bank's supply halo, where the grid puts no
via, so that rail met the straps at its east end only. DL2 cut every row of
that pocket, which cost 720 um2 of rows, and DL3 only the rows within 2.6 um
of the bank. DL3's drop is 0.56%.

.. list-table:: Lane builds
   :header-rows: 1

   * - run
     - overflow before detailed routing
     - flow's final setup / hold (ps)
     - sign-off
   * - DL1
     - 5 (M6)
     - +37.5 / +9.1
     - FAIL, drop 1.39%, setup +46.2, hold +8.0
   * - DL2
     - 17 (M4 5, M5 1, M6 11)
     - +26.5 / -1.7
     - not run
   * - DL3
     - 16 (M2 2, M6 14)
     - +31.5 / +1.8
     - SIGNOFF PASS, setup +42.3, hold +4.0, drop 0.56%

The overflow is not zero. It lies where it lay in the four-level lane (23
in R3): on M6 at the pin edges of the header columns that stand back to back
(x 49 to 50 and 65.5, y 35 to 46), in the widened gaps between their macros
(y 29.1), and at single gcells at the vector columns' pin edges. The wider
gaps moved part of the crossing traffic off M6 over the macros (DL1: 5) but
not the pin access itself, and the count moves by a factor of three between
placements that differ only in 720 um2 of rows. Detailed routing clears it
in every run with no violation.

DL3 places 30,759 cells (29,556 at four levels) with SLVT at 4.0% of them.

Top floorplan
-------------

The rows, channels and strips are those of the four-level top, with the
taller lanes (flow/outline5.mk). A lane mirrored about x stands so that its
lower edge plus its height is an odd multiple of half the M4 pitch, since
91.53 um is no multiple of the pitch. The merge moved 6.912 um east
(36 x 0.192 um), as far as keeps its east strip under 12 um, and the lanes'
link pins moved with it. The ten reserved M7 bands are 11.04 um wide.

.. list-table:: Floorplan figures of the five-level top (make check-floorplan VARIANT=5)
   :header-rows: 1

   * - figure
     - five levels
     - four levels
   * - outline (um)
     - 330.534 x 495.72 (163,852 um2)
     - 322.92 x 484.38 (156,416 um2)
   * - aspect
     - 1.500
     - 1.500
   * - channels between rows (um)
     - 10.81, 11.88, 11.99, 10.81
     - 10.8, 11.9, 12.0, 10.8
   * - west and east strips (um)
     - 10.8; 11.56 beside the merge
     - 10.8; 10.9 beside the merge
   * - reserved M7
     - 33.4%
     - 33.4%

The check passes. Global routing of the final top left no overflow.

Clock trunk
-----------

The four-level top's tree builder balances the partitions' clock pins
against lags on them. ``make tree-trial`` builds the final top's tree stage
again from its placement with every lag moved by +1 and -1 ps and reports
the span of the partitions' and the top's own mean flop arrivals, the spread
of the top's own flops and the hold buffers of the stage. On R3's
placement (run TT4):

.. list-table:: Tree trial of the four-level top, tree stage (run TT4)
   :header-rows: 1

   * - lags
     - span SS / FF (ps)
     - own flop spread SS (ps)
     - own mean SS (ps)
     - clock buffers
   * - as computed
     - 35.1 / 18.8
     - 47.4
     - 600.3
     - 502
   * - +1 ps
     - 49.0 / 29.9
     - 47.6
     - 575.2
     - 451
   * - -1 ps
     - 48.0 / 20.4
     - 46.3
     - 600.8
     - 502

A lag moved by 1 ps moved the span by 13 to 14 ps. With +1 ps the builder
built its subtree to the five block pins one level shallower (four buffers
to each lane against five), with 451 clock buffers in all against 502;
with -1 ps it kept the levels but sized the subtree's root up. The builder
chooses levels and sizes in steps that a lag of a picosecond crosses.

The five-level top therefore takes the partitions' pins off the builder's
net before the tree stage (flow/clock_trunk_setup.tcl), and the builder
builds the registers' tree alone. flow/clock_trunk.tcl then gives the clock
port one chain of buffers in front of that tree and one to each block pin,
along the west strip and the channel that the pin faces. The chains are
sized by measured arrival so that the registers' mean meets a reference R
at SS, and each block's flops (the pin plus the block's flop offset,
written by flow/block_lags.py) meet the registers' mean at SS and at FF.
R is the earliest time that every chain reaches with its fastest cells
plus 40 ps. Each chain is at least 350 um long: chains of 110 to 250 um
were cell-heavy and came out up to 20 ps early at FF against the lanes'
long chains.

.. list-table:: Tree trial of the five-level top, tree stage (run TT5)
   :header-rows: 1

   * - lags
     - span SS / FF (ps)
     - own flop spread SS / FF (ps)
     - own mean SS (ps)
     - hold buffers
     - port buffers made delay cells
   * - as computed
     - 1.3 / 13.2
     - 46.6 / 37.1
     - 584.0
     - 8
     - 1,027
   * - +1 ps
     - 3.1 / 12.2
     - 46.6 / 37.1
     - 581.3
     - 0
     - 1,034
   * - -1 ps
     - 3.2 / 12.2
     - 46.6 / 37.1
     - 585.1
     - 2
     - 1,030

The partitions follow the lags: moved by +1 ps they stand 1.6 to 3.1 ps
after the registers at SS, moved by -1 ps 0.8 to 3.2 ps before. The
registers' tree is the same in all three. At FF the lanes stand 0.5 to 4.4
ps after the registers and the merge 8.8 ps before, since the blocks' own
trees scale between the corners otherwise than the top's.

The four-level top keeps the builder's tree of release 1.2. The trunk is
used by the derivative only, so the four-level design is not rebuilt.

Budgets from flat timing
------------------------

Run DV1 is the lane of DL3 and the merge under the top with the trunk, each
signed off alone. Its flat timing passes in both modes (func +42.3 / +4.0
ps, shift +557.0 / +4.0 ps at SS / FF), and its clock report puts the
partitions' mean latencies within 13.7 ps at SS and 9.4 ps at FF (R3: 28.0
and 16.6 ps).

``make hold-budgets VARIANT=5`` on DV1 found two port groups under their
budgets plus the 15.6 ps that the rule keeps, though flat hold passes at
both:

::

  prs_lane  tbl_*           30.5     25     10  OVER     u_lane1, u_table.port_write$_DFF_P_/D
  prs_merge cfg_*           34.4     30     15  OVER     u_merge, enable_q$_DFF_P_/D

Both buses come from the top's command retiming registers, which lag the
top's other registers by 18 ps as in the four-level top. The merge is the
frozen four-level block, so its budget is a requirement on the new top, and
the lanes keep theirs too. Run DV2 is DV1 with the five-level top rebuilt
with those registers lagging 32 ps (flow/prs_top5/final/config.mk), on the
same lane and merge.

``make link-wires VARIANT=5`` on DV1 derives the span that the link and
credit paths allow:

::

  link wires SS: 2324 receiving pins of four lanes timed, worst link wire 296.8 ps, span by the plan's formula -154.8 ps
  link wires: mean-latency span limit 10 ps (from hold func FF, link lane 2 (u_merge after u_lane2), ...)

At SS the least mean-based setup slack is 34.2 ps (lane 3's link, lane 3
after the merge), which gives 15 ps, and at FF the least mean-based hold
slack is 29.4 ps (lane 2's link, the merge after lane 2), which gives 10 ps.
The clock report of the five-level top holds its span to these limits at
each corner (CLOCK_SPAN_LIMIT, scripts/checks.mk). The top's link wires of
lanes 0 and 3 take 268 to 297 ps at SS, three times the 100 ps that the
four-level plan leaves them, so the plan's formula gives a negative span;
the paths meet their timing because each partition's side takes 106 to 277
ps of its 333 ps.

Run DV2 moved neither group far enough:

::

  prs_lane  tbl_*           29.3     25     10  OVER     u_lane2, u_table.port_target[2]$_DFF_P_/D
  prs_lane  rst_n           12.2      0     -5  OVER     u_lane2, rst_n_q$_DFF_P_/D
  prs_merge cfg_*           32.9     30     15  OVER     u_merge, enable_q$_DFF_P_/D

The top's hold repair brings every path into a partition to its own margin
against the partition's view. A later launch leaves such a path fewer hold
cells and the same delay, so the lag bought nothing on these buses. The
budgets stay open (signoff/pending, five_level_hold_budgets): the lanes'
table budget is to be derived down to what the top gives, and the top's
repair held to the merge's configuration budget at its pins. Flat hold at
FF passes in both runs at +4.0 ps in both modes.

DV2's link paths give span limits of 40 ps at SS (least mean-based slack
55.9 ps, lane 3's link) and 10 ps at FF (28.9 ps, lane 2's link). The link
paths' slack moved by 22 ps at SS between DV1 and DV2, which differ only in
the top's tree stage, so each rebuilt top derives its limits again.

Sign-off of run DV2
-------------------

Each level's whole sign-off ran on its final layout: ``prs_lane5`` on DL3,
``prs_merge`` again on R3's layout (its run was older than the package's
define, which the top's levels check refuses), and ``prs_top5`` on DV2.

.. list-table:: Verdicts of run DV2
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - drop
     - power (TT)
     - placed cells
   * - ``prs_lane5``
     - SIGNOFF PASS, 28 checks
     - +42.3 / +4.0
     - 0.56%
     - 38.9 mW
     - 30,759
   * - ``prs_merge``
     - SIGNOFF PASS, 27 checks
     - +33.2 / +4.0
     - 0.41%
     - 4.91 mW
     - 31,691
   * - ``prs_top5``
     - SIGNOFF PASS, 29 checks
     - +35.8 / +11.1
     - 0.84%
     - 162.1 mW (block)
     - 11,433

The block places 166,160 cells (161,339 at four levels, R3).

.. list-table:: Own checks of run DV2
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - setup +36.4 ps at SS (``rst_n`` into the core reset synchronizer), hold +4.0 ps at FF, pass
   * - flat timing, shift
     - setup +596.2 ps, hold +4.0 ps, pass
   * - clock report
     - partitions' mean latencies within 26.1 ps at SS (limit 40) and 7.6 ps at FF (limit 10), pass; the top's own flops spread 93.9 ps at SS
   * - views against the partitions
     - within 1.1 ps at every corner, pass
   * - views at the top
     - at most 0.2 ps optimistic at SS and 1.2 ps at FF, pass
   * - scan shift
     - every chain of every level walked and shifted, pass
   * - unknown outputs after reset
     - pass (12,327 edges judged, none unknown)
   * - SRAM power
     - FAIL as at four levels: the lane's 19 SRAMs draw 21.5 mW against 22.4 mW in all, with 12 small SRAMs over their own 0.8 mW
   * - hold budgets
     - three groups under the rule, open (above)

From the tree stage to sign-off the partitions drifted 1 to 26 ps later
than the top's registers at SS (26.1 ps at most against 1.3 ps at the tree
stage), since the trunk is sized on wires estimated from placement. DV1's
drifted less (13.7 ps).

ECO revision of run DV2
-----------------------

The ECO revision is built by the four-level scripts on the derivative's
routed partitions (``make signoff-eco VARIANT=5``, here stage by stage). The
lane's length check finds its leaf-stage register by the depth (stage 14 at
five levels, 12 at four), and the merge's deepest-backlog arbiter is the
four-level merge ECO, signed off again with the current sources. The top is
the base top's layout on the ECO partitions' views.

.. list-table:: Verdicts of the ECO revision, run DV2
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - cells
   * - ``prs_lane5_eco``
     - SIGNOFF PASS, 29 checks
     - +42.3 / +3.6
     - 6 added, none moved, one register bit removed; equivalent to the
       patched RTL
   * - ``prs_merge_eco``
     - SIGNOFF PASS, 28 checks
     - +33.5 / +4.0
     - 84 added, 24 resized
   * - ``prs_top5_eco``
     - SIGNOFF PASS, 30 checks
     - +35.8 / +11.1
     - the base top's layout; block power 162.0 mW

``make eco-checks VARIANT=5`` on the ECO revision: flat timing passes in
both modes (func +36.3 / +4.0 ps, shift +596.2 / +4.0 ps), the partitions
span 26.2 ps at SS and 7.6 ps at FF (limits 40 and 10), scan shift passes
through every chain of every level, and the SRAM power report fails as on
the base (12 small SRAMs over their own budget).

Hand-off of run DV2
-------------------

``make handoff VARIANT=5`` collected both revisions under build/handoff5,
36 files each, every level under its module's name, each matched to the
sign-off run that it came from. ``make handoff-check VARIANT=5`` passes on
both revisions, both modes, every corner: the top's own Liberty against its
sign-off within 2.6 ps (setup ``apb_prdata[16]`` at SS), the delivered
constraints within 2.5 ps (hold ``apb_paddr[2]`` at TT), the netlist against
sign-off 0.00 ps on 3,446 to 3,448 port slacks, and the scan chain files as
the manifest lists them. ``make handoff-groups VARIANT=5`` sums the tables by
bus (build/checks5/handoff): every bus of the view lies within 2.6 ps.
