Scan chains in clock-tree order (runs C1 and C2)
================================================

The chains are stitched after global placement. Each clock domain is cut by
x into one slab per chain, and each slab is walked in rows of 10 um, with no
regard to the clock tree. In run R1 the scan inputs then carried 289 hold
buffers in each lane, 4,231 in the merge and 1,357 at the top, and the top's
worst hold path in sign-off (+7.8 ps) was a shift path between two command
registers behind different clock gates.

We now order every chain again at the tree stage, once the tree is built and
before setup and hold repair. Run C1 rebuilt the lane and the merge from the
tree stage on R1's placement, made their routed views from their own timing
sign-off, and rebuilt the top's final variant against those views (commit
``7d77a9c``). Its layouts are the same as those built at ``3e3c87f``, and
for the lane and the merge at ``f21af1e``. Run C2 rebuilt only the top's
final variant, from the tree stage, against R1's partitions and views
(commit ``f21af1e``), to tell the top's own change from the change in its
views. A rebuild of the release flow at commit ``9a0cb1d``
gave R1's cell and hold buffer counts at every level, so the R1 figures below
serve as the before figures.

Cause
-----

At the fast corner the clock derates (0.95 early, 1.05 late) open a spread
of about 21 ps between the early and the late arrival at a leaf of the tree.
The timer gives that spread back only up to the last cell that launch and
capture share. A shift path between two flops on the same leaf gets nearly
all of it back, and one between branches keeps most of it. A link inside
one leaf group of the merge, timed at the tree stage before repair::

                   151.18  151.18   clock network delay (propagated)
            20.78    0.00  151.18 ^ backlog_max_q[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     1.50   17.83   39.44  190.62 v backlog_max_q[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
            17.83    0.11  190.73 v backlog_max_q[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                   172.39  172.39   clock network delay (propagated)
                     8.00  180.39   clock uncertainty
                   -21.06  159.33   clock reconvergence pessimism
                     7.57  166.91   library hold time
                            23.83   slack (MET)

With about 40 ps from clock to QN, 7.5 ps of hold time and 8 ps of
uncertainty, a link keeps about 24 ps when both ends share a leaf. In the
merge, 10,401 of the 11,721 direct links crossed between leaf groups, and at
the tree stage 849 scan inputs had less than the flow's 5 ps hold margin and
5,347 less than 10 ps. In the lane, 2,650 of 6,835 links crossed and 16 scan
inputs were under 5 ps. These counts come from a session that repeated the
tree stage on R1's placed databases and stopped before repair. It is not
part of the flow.

Change
------

``flow/scan_order.tcl`` runs from the tree stage's repair script, after the
constraints are read again with propagated clocks and before setup repair.
For each chain it does the following:

- It walks the stitched chain back from the buffer at the chain's scan
  output port, through buffers and inverters, to the first flop. It stops
  if a scan flop is reached twice or if any scan flop is left off the
  chains.
- It groups the flops by the cell that drives their clock pin (a leaf
  buffer, a clock gate or an inverter) and visits the tree depth first. The
  chain leaves a subtree only when all of its flops are done, and goes on to
  the sibling subtree with the flop nearest to where it stands. Inside a
  group the flops follow the nearest neighbour, improved by 2-opt.
- It keeps each chain's flops, its head net (a scan input, its port buffer
  or, at the top, a partition's scan output) and its scan output. A
  synchronizer's first stage still never ends a chain. Buffers of the old
  links that are left with no load are removed.
- At each crossing between groups it reads the scan input's hold slack from
  the timer. A crossing under ``HOLD_SLACK_MARGIN`` gets one ``HB4xp67``
  ahead of its SI pin.

We chose a delay cell over a lock-up latch. The scan check already walks
through delay cells, and a latch would need the walk to learn latches and an
entry in the sign-off configuration. A shift path has nearly a cycle of setup
slack, so the kit's longest delay cell costs nothing there.

The first version sorted the sibling subtrees by clock arrival, latest first,
and had no 2-opt. In the merge's tree-stage database it left 4 scan inputs
under 10 ps, against 21 for the order by distance. It also needed 57.2 mm of
chain wire, against 47.2 mm. With either order the only scan inputs under
the 5 ps margin were the two chain heads fed by scan input ports, so we kept
the shorter wire.

The stitch after global placement is unchanged. Placement, and the
equivalence check that CI runs on the placed lane, still see the old order.

Results
-------

.. list-table:: Tree stage, runs R1 and C1 (C2 for the top alone), from ``make hold-buffers`` and the scan order report
   :header-rows: 1

   * - figure
     - lane R1
     - lane C1
     - merge R1
     - merge C1
     - top R1
     - top C1
     - top C2
   * - hold buffers
     - 576
     - 480
     - 5,269
     - 1,463
     - 1,479
     - 564
     - 841
   * - on scan inputs
     - 91
     - 7
     - 3,906
     - 17
     - 649
     - 8
     - 6
   * - crossings between groups
     -
     - 328
     -
     - 592
     -
     - 372
     - 367
   * - delay cells at crossings
     -
     - 0
     -
     - 0
     -
     - 9
     - 3
   * - chain wire as stitched, in clock order (mm between cell origins)
     -
     - 20.1, 10.2
     -
     - 23.1, 47.2
     -
     - 10.1, 9.4
     - 10.2, 10.0

.. list-table:: Final layouts, runs R1, C1 and C2
   :header-rows: 1

   * - figure
     - lane R1
     - lane C1
     - merge R1
     - merge C1
     - top R1
     - top C1
     - top C2
   * - placed cells
     - 31,330
     - 30,992
     - 36,926
     - 32,940
     - 14,575
     - 13,181
     - 13,652
   * - cell area (um2)
     - 4,793.6
     - 4,765.0
     - 6,785.5
     - 6,504.0
     - 2,087.1
     - 1,986.9
     - 2,022.5
   * - hold buffers, port input
     - 907
     - 887
     - 1,552
     - 1,848
     - 792
     - 553
     - 791
   * - scan input
     - 289
     - 15
     - 4,231
     - 29
     - 1,357
     - 25
     - 30
   * - SRAM pin
     - 32
     - 14
     - 0
     - 0
     - 0
     - 0
     - 0
   * - partition pin
     - 0
     - 0
     - 0
     - 0
     - 44
     - 0
     - 45
   * - port output
     - 0
     - 0
     - 0
     - 0
     - 326
     - 23
     - 490
   * - other
     - 35
     - 35
     - 44
     - 45
     - 839
     - 1,223
     - 1,212
   * - all hold buffers
     - 1,263
     - 951
     - 5,827
     - 1,922
     - 3,358
     - 1,824
     - 2,568
   * - half of R1 (aim)
     - 632
     - not met
     - 2,913
     - met
     - 1,679
     - not met
     - not met
   * - delay cells at crossings
     -
     - 0
     -
     - 0
     -
     - 9
     - 3
   * - hold ECO cells
     -
     -
     -
     -
     - 21
     - 119
     - 0
   * - routed wire (mm)
     - 357.9
     - 355.1
     - 371.4
     - 395.3
     - 402.4
     - 405.1
     - 405.3
   * - global-route overflow
     - 80
     - 68
     - 16
     - 16
     - 0
     - 0
     - 0

Placed cells exclude macros, partitions, taps and fill, as sign-off counts
them, and the cell area is the flow's final report. Detailed routing ended with no
violation at every level. The block (four lanes, the merge and the top)
places 170,089 cells in C1, against 176,821 in R1, and has 7,550 hold
buffers against 14,237. The merge's routed utilization fell from 54.7% to
52.4%.

.. list-table:: Sign-off timing, mode func (``--only timing`` in C1, the whole run in R1)
   :header-rows: 1

   * - level
     - setup at SS, R1 (ps)
     - setup at SS, C1 (ps)
     - hold at FF, R1 (ps)
     - hold at FF, C1 (ps)
   * - lane
     - +35.0
     - +43.0
     - +12.3
     - +9.0
   * - merge
     - +30.3
     - +29.7
     - +3.0
     - +5.2
   * - top
     - +33.0
     - +57.0
     - +7.8
     - +8.9

Every timing check passed at every level in C1 (8 checks each, SIGNOFF
PARTIAL). Mode shift has the same worst hold as mode func at each level, and
setup at SS of +7,717.5 ps (lane), +7,713.8 ps (merge) and +606.9 ps (top).
The worst hold paths are now an input of lane 3's link at the merge, a port
input into lane 2 at the top, and, in the lane, a scan link inside one leaf
group whose launching flop (``u_retire.row1_data``, an ``SDFHx4`` SLVT) has
24.5 ps from clock to QN.

Scan shift passed on every chain at every level of C1. The routed netlists
of C1's lane and merge are equivalent to the RTL with ``scan_en`` at 0. The
clock report of C1 passed, with the partitions' mean latencies 25.0 ps apart
at SS and 24.7 ps at FF (R1: 26.8 and 29.8 ps). Flat timing of C1 passed in
both modes:

.. list-table:: Flat timing (``make flat-timing``), worst slack in ps
   :header-rows: 1

   * - mode
     - setup at SS, R1
     - setup at SS, C1
     - hold at FF, R1
     - hold at FF, C1
   * - func
     - +33.0
     - +43.0
     - +1.9
     - +5.8
   * - shift
     - +606.3
     - +606.9
     - +1.9
     - +5.8

The worst flat hold path of C1 is a scan link inside the merge, from
``g_lane[3].u_buffer.g_entry[2].word_q[496]`` to ``link_word_q[500]``. In
R1 it was a path from lane 1 to the top's answer register.

The partitions' routed views of C1 lie within 1.1 ps (lane) and 1.3 ps
(merge) of each partition's own timing at SS, TT and FF (``make
views-compare``, at most 5 ps). R1's views lay within 1.1 and 0.9 ps.

Why the lane and the top miss the aim
-------------------------------------

The scan inputs held 289 of the lane's 1,263 hold buffers, so the lane could
not reach 632 by the chain order alone. Its port inputs keep 887 (``in_*``
535, ``tbl_*`` 350).

At the top, the repair at global route goes on inserting hold buffers after
its worst hold slack has passed the 5 ps margin. It pads endpoints that meet
hold by a narrow margin, up to a share of the cell area. In C1 it had
inserted 403 buffers when the worst slack passed the margin and 1,260 at the
end (C2: 485 and 1,727; R1: 779 and 1,879). The padding lands on the answer
registers that the lanes' outputs feed (``first_q`` and ``second_q``), which
is why the top's other endpoints rose from 839 to 1,223 while its scan inputs
fell from 1,357 to 25. The lane's and the merge's repairs at global route do
the same on a smaller scale (471 and 459 buffers in C1). The padding is set
by the hold margin, which this change leaves alone.

What was not run or is still open
---------------------------------

- No whole sign-off ran on C1 at any level, only its timing group. The
  routed views of C1's partitions were made from the parasitics of those
  timing runs.
- The hand-off views and the unknown-output check were not run on C1.
  Equivalence of the top's routed netlist was not run.
- The merge's link inputs took 1,763 hold buffers in C1 against 1,464 in R1.
  We have not traced why.
- The top's hold ECO added 119 cells in C1 against 21 in R1, all at lane 3's
  ``in_data`` pins. The rebuilt lane's view moved the hold need of its
  ``in_data`` pins by -9.0 to +7.6 ps, and C2, against R1's views, needed no
  ECO cell.
- The merge's chain wire doubled (23.1 to 47.2 mm), because its leaf groups
  interleave: the median group holds 29 flops over a box of about 19 by 19
  um. Its routed wire rose by 6.4%, with the same global-route overflow.
- The crossing check reads hold slack on wires estimated from placement. A
  crossing that passes it narrowly can still fail after routing, where the
  repair at global route takes it.
- At the lane and the merge no crossing needed a delay cell. The branch that
  inserts them was run there only in a session with the margin raised to 20
  ps (62 cells in the lane, scan walk and shift simulation passing at the
  tree stage), and not routed.
- The chain's first flop is the one nearest to the head's driver, so the
  scan input ports still need hold buffers for their 0 ps input budget.
- The lane's worst hold fell from +12.3 to +9.0 ps, on a scan link inside one
  leaf group.

Release run
-----------

In the release run R2 (record "Release 1.1 run") the scan inputs carry 3 hold
buffers in each lane, 14 in the merge and 4 at the top (R1: 289, 4,231 and
1,357), and scan shift passes through every chain of every level.
