Lane setup margin
=================

The lane's worst setup slack at sign-off fell from +35.0 ps in release 1.0
(run R1) to +22.3 ps in release 1.1 (run R2), and the worst path moved to
the offset-update stage, from ``u_window.s5_len_shift[2]`` to
``u_extract.s6_end_offset[2]``. The RTL is the same in both. We rebuilt
both flows, timed them as sign-off does and bisected the flow changes
between them. The loss on that path is almost all in one cell, its launch
flop, which the global-route stage's setup repair had swapped to a slower
threshold while the path still met. The lane's global-route repair now
changes only the cells of failing paths, and the lane closes at +41.1 ps.

Runs
----

Every layout was built with ``make final-prs_lane NUM_CORES=3`` and timed
with ``signoff run signoff/prs_lane.toml --only timing -j 3``, each into a
folder of its own. Paths were reported again in sta on each run's netlist
and SPEF with the SDC loaded as sign-off loads it, and gave sign-off's
slacks to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - flow
   * - LS0
     - ``ae2883b``
     - release 1.0 (R1)
   * - LS1
     - ``18f3de6``
     - LS0 with shared tie cells
   * - LS2
     - ``f2f8d44``
     - LS1 with scan chains ordered by the clock tree
   * - LS3
     - ``297ef6f``
     - LS2 with the route stage's hold repair on missed ends only and the
       table bus's hold budget
   * - LS4
     - ``d45c967``
     - main's build: LS3 with the raised SRAM columns, the layout of R2
   * - LS5
     - ``e043a8f``
     - LS4 with the fix below

LS0 gives R1's figures (+35.0 ps setup, +12.3 ps hold, overflow 80), LS3
gives the lane of run I1 (+28.5 and +2.5 ps), and LS4 gives R2's (+22.3
and +3.7 ps). The merge's PDN change between ``297ef6f`` and ``d45c967``
leaves the lane's grid as it was.

The path before and after
-------------------------

Sign-off at SS, in ps, from ``u_window.s5_len_shift[2]`` to
``u_extract.s6_end_offset[2]``. The clock figures are arrivals at the two
flops' clock pins. Both branches share the tree down to
``clkbuf_5_3__f_clk`` in R2 (down to ``clkbuf_6_5__f_clk`` in R1), where
the launch leaf buffer drives 50 flops against 46 at the capture leaf.

.. list-table::
   :header-rows: 1

   * - part of the path
     - LS0 (R1)
     - LS4 (R2)
     - LS5 (after)
   * - launch clock latency
     - 340.2
     - 318.2
     - 319.7
   * - capture clock latency
     - 296.0
     - 274.3
     - 275.7
   * - clock reconvergence pessimism
     - 35.8
     - 33.1
     - 33.2
   * - launch later than capture, net
     - 8.4
     - 10.8
     - 10.8
   * - launch flop
     - SDFHx2 LVT
     - SDFHx1 RVT
     - SDFHx1 LVT
   * - clock to QN
     - 94.5
     - 136.6
     - 103.6
   * - 19 gates after the flop
     - 630.3
     - 618.2
     - 603.4
   * - wires
     - 2.2
     - 2.5
     - 2.6
   * - repair buffers on the path
     - none
     - none
     - none
   * - setup time
     - 19.4
     - 18.0
     - 17.8
   * - slack
     - +53.6
     - +22.3
     - +70.1

From R1 to R2 the path lost 31.3 ps, and the launch flop's clock-to-output
took 42.1 ps of it. The RVT flop of drive 1 drives its 12 loads (6.7 fF)
with a 113 ps rising edge, where R1's LVT flop of drive 2 gave a 56 ps
falling one. The clock took 2.4 ps net, since both latencies fell by 22 ps
with the tree and the shared part of the tree gives 2.7 ps less
pessimism back. The 19 gates after the flop gained 12.1 ps, because the
other edge runs through other arcs of them, and wires and setup time
gained 1.1 ps. The cells of the path lie within a few microns of each
other in both layouts.

R1's own worst path, from ``u_contexts.s2_tenant[2]`` to the first tree
SRAM's address pin ``addr_in[7]``, has +34.3 ps in R2 against +35.0 ps. The
lane's 12.7 ps are therefore the offset-update stage overtaking it. That
stage fell from +49.9 ps in R1 (from ``s5_length_byte[6]``) to +22.3 ps.

Cause
-----

The launch flop's cell changes at two repairs. The tree stage takes it
from SLVT to LVT, and the global-route stage from LVT to RVT in R2, where
in R1 it had sized it up to drive 2. The flow's own timing of the path at
WC (placement-estimated wires on each stage's database) shows what the
global-route repair did to it:

.. list-table::
   :header-rows: 1

   * - run
     - after the tree
     - after global route
   * - LS0 (R1)
     - +80.5 (SDFHx1 LVT)
     - +46.4 (SDFHx2 LVT)
   * - LS4 (R2)
     - +64.9 (SDFHx1 LVT)
     - +15.7 (SDFHx1 RVT)
   * - LS5
     - +64.9 (SDFHx1 LVT)
     - +64.9 (SDFHx1 LVT)

The path met in every stage, yet the global-route repair took 34 ps from it
in R1 and 49 ps in R2. The router's setup repair at that stage sizes every
cell of the design for slack and area together, on paths that met as well,
and aims at the flow's setup margin of 0. In R2 it resized 4,002 cells
(1,581 up, 583 down, 1,838 threshold swaps) to mend 26 ends, and left the
offset stage at +15.7 ps by the flow's timing, about 7 ps under
sign-off's reading. Where a path ends after this sizing is a matter of
where the repair stops, so every change ahead of it moves the result.

The bisection shows this. The worst path of each run, at SS:

.. list-table::
   :header-rows: 1

   * - run
     - worst setup
     - worst path
     - offset stage
     - hold (FF)
   * - LS0
     - +35.0
     - ``s2_tenant[2]`` to tree SRAM address
     - +49.9
     - +12.3
   * - LS1
     - +33.7
     - offset stage
     - +33.7
     - +8.6
   * - LS2
     - +37.5
     - offset stage
     - +37.5
     - +8.4
   * - LS3
     - +28.5
     - offset stage
     - +28.5
     - +2.5
   * - LS4
     - +22.3
     - offset stage
     - +22.3
     - +3.7

Each change moved the offset stage by 4 to 16 ps, in both directions,
although none of them touches the stage's logic. In LS1 to LS3 the stage's worst path
started at ``s5_len_shift[2]`` too, at drive 1 or 2 in LVT, and lost 28 to
30 ps to a launch branch that leaves the capture branch near the root
(pessimism removed 8.7 ps, against 33 to 36 ps in LS0 and LS4). In LS4 the
two branches share the tree again, and the RVT flop costs more than the
clock gave back. No change put a repair buffer or a longer wire on the
path.

Fix
---

The lane sets ``ROUTE_SETUP_FAILING_ONLY = 1`` in its configuration, and
the route stage's hook then limits the global-route setup repair to the
cells of failing paths (the Tools notes, section Place and route, give the
router's option and its messages). The
tree stage's repair and the hold repair are unchanged. On LS4's tree
database the repair mends the same 26 ends by resizing 40 cells and
swapping 2 pins. The merge and the top leave the variable unset, and the
merge's global-route database rebuilt byte for byte the same.

.. list-table:: The lane before and after
   :header-rows: 1

   * - figure
     - LS0 (R1)
     - LS4 (R2)
     - LS5 (after)
   * - setup, sign-off SS
     - +35.0
     - +22.3
     - +41.1
   * - offset-update stage, sign-off SS
     - +49.9
     - +22.3
     - +62.5
   * - hold, sign-off FF
     - +12.3
     - +3.7
     - +3.6
   * - setup / hold, flow's final stage
     - +24.0 / +12.3
     - +14.9 / +2.1
     - +32.3 / +2.7
   * - cells (stage summary)
     - 30,771
     - 29,875
     - 29,789
   * - cell area (um2)
     - 4,793.6
     - 4,715.3
     - 4,689.7
   * - hold buffers, final
     - not counted
     - 346
     - 346
   * - setup repair cells, final
     - not counted
     - 2,438
     - 2,340
   * - SLVT share
     - 2.2%
     - 2.1%
     - 3.3%
   * - global-route overflow (tracks)
     - 80
     - 13
     - 13
   * - utilization after global route
     - 46.9%
     - 46.5%
     - 46.4%
   * - router violations at the end
     - 0
     - 0
     - 0
   * - power at TT
     - 39.30 mW (R1)
     - 38.80 mW (R2)
     - 38.81 mW
   * - mean clock latency, SS / FF
     - 320.4 / 196.0
     - 297.4 / 181.7
     - 299.3 / 183.1

Hold buffers and setup repair cells are ``make hold-buffers LEVELS=prs_lane``
on the final layouts, and no added cell serves no path. The SLVT share is
the tree stage's, which the global-route repair no longer swaps back. The
lane's new worst path runs from ``u_window.s5_key_position[4]`` to
``u_extract.s6_key[50]`` (+41.1 ps, 75.1 in R2) through three setup repair
cells, with its launch 36.6 ps later than its capture. R1's worst end, the
tree SRAM's ``addr_in[7]``, is at +45.0 ps.

The launch flop in LS4's sign-off report, and the run's slack::

  12    6.6759    0.1129    0.1366    0.4548 ^ u_window.s5_len_shift[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                      0.0223   slack (MET)

The same flop in LS5, and the path's slack from sta on LS5's netlist and
SPEF::

  12    6.6958    0.0920    0.1036    0.4233 ^ u_window.s5_len_shift[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                                      0.0701   slack (MET)

LS5's timing and power runs::

  figures: period_ns=0.8333 setup_slack_ns=0.041069 hold_slack_ns=0.003598 timed_endpoints=32944 exceptions=2 excepted_endpoints=0
  PASS  power        3 of 3 items passed, 336 s
  figures: power_mw=38.806

Open and not run
----------------

- Hold at FF is 0.06 ps worse than R2's (+3.598 against +3.657 ps), at the
  same end (``in_data[246]`` into ``u_ingress.port_data[246]``) through the
  same two buffers. The clock to that flop now arrives 0.5 ps later against
  the mean arrival that the port's budget counts from, and its data only
  0.4 ps later. The tree's top net carries 0.7 fF more wire as routed. Hold
  repair at global route added the same 14 buffers as in R2. This is a miss
  against keeping hold at R2's figure, although hold is met.
- Only the lane's timing and power groups of sign-off were run on LS5, not
  its whole sign-off (equivalence, scan shift, drop and the rest), and not
  flat timing or the clock report at the top.
- The lane's views change with its layout, and the top has not been rebuilt
  against them. The lane's mean clock latency rose 1.9 ps at SS and 1.4 ps
  at FF, which the top's per-lane clock lags do not know of.
- The top was not rebuilt. Its global-route hook changed only by the
  unset variable, and the merge's database under the same hook came out
  unchanged.
- The tree stage's repair sizes cells for area too (the launch flop went
  from SLVT to LVT there). It was left as it is, since the stage's paths
  kept their margin into global route.
- Each figure is one build. The stage's result follows every change ahead
  of it, as the bisection shows, so the margin can move with later flow
  changes.
