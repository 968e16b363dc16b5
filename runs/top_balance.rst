Top clock balance (runs B0 to B4)
=================================

Release run R2 (``make signoff`` at commit ``d7ff021``) passed sign-off at
every level, but the clock report failed at SS: the partitions' mean clk
latencies at the top spanned 51.5 ps against 50. Integration run I1, on the
same top flow with the lane before its SRAM columns were raised 1.7 um,
spanned 28.3 ps. This record traces the change to the lane's timing view,
and gives each block its own lag at the top's tree stage.

Cause
-----

The lane's clock root moved to its port. In I1 the ``clk`` port drove 84 um
of wire to a BUFx8 root buffer 52 um inside the lane. In the lane of R2 the
root is a BUFx12 beside the port, and the tree below it has one more
level. The view's pin capacitance fell and its insertion rose:

.. list-table::
   :header-rows: 1

   * - lane view
     - I1
     - R2
   * - ``clk`` pin capacitance (fF)
     - 12.24
     - 1.37
   * - WC ``max_clock_tree_path``, first entry (ps)
     - 283.98
     - 324.62
   * - WC ``min_clock_tree_path``, first entry (ps)
     - 193.28
     - 226.72
   * - BC ``max_clock_tree_path``, first entry (ps)
     - 172.60
     - 197.44

The view is timed from an ideal pin, so it counts the new root buffer but
not the delay of driving the old 12 fF root net, which falls on the top's
driver. Timed with a driver on the pin, as the clock report sees it, the
lane's flops moved much less. The lane's own clock report gives a flop mean
of 288.6 ps at SS in I1 and 297.4 ps in R2 (+8.8 ps), while its latest
arrival from an ideal pin rose by 40.6 ps at WC. The top's tree builder was
therefore told that the lanes need 40 ps more insertion than before, of
which about 10 ps were real.

The builder balances a block pin against the latest arrival in its view,
less the block's lag. In both runs it reached the lane pins at about the
same time (255 to 275 ps at WC, early, at the tree stage), so the lanes'
higher insertion made the rest of the tree later. Its log of the two
runs::

  I1  Created 393 clock buffers.  Max level of the clock tree: 14.
      Latency 270.9 - 576.1 ps, skew 305.3 ps, largest slew at a register 37.7 ps, wire 9245 um
  R2  Created 246 clock buffers.  Max level of the clock tree: 13.
      Latency 273.0 - 627.1 ps, skew 354.0 ps, largest slew at a register 41.0 ps, wire 7916 um

The top's own mean at WC rose from 547.1 to 595.9 ps, and 64.5 ps of setup
failed at the tree stage (11.1 ps in I1). Against the top's own flops at SS
the lanes came out 15 ps earlier than in I1 on average (0 to 31 ps), as the
view asked. The merge's view did not change, and its pin moved from 254.5
to 316.9 ps (WC, early), 13 ps more than the top's own flops. We read this
as the builder's freedom inside its skew window, where the merge's place is
not set by its lag. The lead of each block at the tree stage, the top's own mean less
the block pin's early arrival at WC, shows both effects:

.. list-table::
   :header-rows: 1

   * - run
     - asked, lanes / merge (ps)
     - built, lanes 0 / 1 / 2 / 3 (ps)
     - built, merge (ps)
   * - I1
     - 259.0 / 255.6
     - 276.7 / 286.5 / 292.3 / 281.9
     - 292.6
   * - R2
     - 299.6 / 255.6
     - 331.5 / 339.2 / 329.2 / 320.9
     - 279.0

The asked lead is the view's latest arrival less the lag. In R2 a lane's
routed offset from the top's own mean is about 297 ps less its built lead
at SS and about 318 ps less it at FF, within 4 ps for every lane. The
routed SS offsets in R2 were -39.2, -44.3, -28.3 and -21.8 ps for lanes 0
to 3, and +7.2 ps for the merge, hence the 51.5 ps.

Run B0 rebuilt R2's tree stage on R2's placement with 4 threads and gave
R2's database byte for byte, so the tries below differ from R2 only in their
settings.

Tries at the tree stage
-----------------------

Each try rebuilt the tree and its repair on R2's placement, with the lags
and builder options on the command line, at commit ``242fa29``. The tries
were judged by a session of their own on the tree-stage database, which
writes the top's netlist with wires estimated from placement and times it
flat with the lanes' and merge's sign-off netlists and parasitics of R2, as
the clock report does. The top's repair hold buffers were counted on the
tree-stage layout, split by the lane whose stream inputs they serve, in
place of the count before repair in the port hold record (Port hold
buffers, section Tree-stage trials at the top).

.. list-table::
   :header-rows: 1

   * - run
     - lags, lanes 0 / 1 / 2 / 3, merge (ps)
     - clock buffers, levels
     - own mean at WC (ps)
     - built leads, lanes 0 / 1 / 2 / 3, merge (ps)
     - setup WNS (ps)
     - hold buffers (port inputs 0 / 1 / 2 / 3)
     - estimated span SS / FF (ps)
   * - B0
     - 25 / 25 / 25 / 25, 35 (R2)
     - 246, 13
     - 595.9
     - 331.5 / 339.2 / 329.2 / 320.9, 279.0
     - -64.5
     - 344 (14 / 0 / 59 / 264)
     - 35.7 / 23.2
   * - B1
     - 35 / 35 / 25 / 25, 10
     - 407, 17
     - 531.1
     - 290.3 / 299.4 / 321.6 / 312.9, 293.6
     - +4.6
     - 995 (267 / 264 / 54 / 264)
     - 32.7 / 32.9
   * - B2
     - as B0, builder skew bound 15 ps
     - as B0
     - 595.9
     - as B0
     - -64.5
     - as B0 by the repair's count
     - not run
   * - B3
     - 30 / 35 / 25 / 15, 20
     - 248, 13
     - 619.3
     - 317.2 / 327.9 / 338.3 / 348.4, 303.8
     - -93.4
     - 347 (264 / 55 / 17 / 0)
     - 37.7 / 27.1
   * - B4
     - 27 / 30 / 26 / 22, 25
     - 259, 13
     - 547.0
     - 316.7 / 325.0 / 333.9 / 325.4, 283.6
     - -6.0
     - 218 (81 / 17 / 8 / 86)
     - 26.6 / 9.7

The estimate reads the top's clock wires with the platform's wire values,
not the M5 values that the tree stage uses, and it runs short of the routed
span. On R2's tree it gave 35.7 and 23.2 ps against 51.5 and 32.5 ps routed,
and on I1's tree 17.1 and 16.1 ps against 28.3 and 17.0 ps. We therefore
read each try also by its built leads against the offsets above.

- B1 asked lanes 0 and 1 10 ps later and the merge 25 ps earlier. The
  builder chose another tree, reached every block much earlier and put
  lanes 0, 1 and 3 after the top's own mean at FF by the estimate, so 849
  stream inputs needed hold buffers.
- B2 bounded the builder's skew at 15 ps. Its stage summary, repair counts
  and tree lines equal B0's, and the builder still reports a tree skew of
  26.1 ps as passing, so the bound does not reach the block pins.
- B3 asked changes of 10 ps at most. The builder kept R2's tree shape but
  moved lanes 0 and 3 about three times as far as asked and lane 2, which
  was not changed, by 9 ps. It reversed the lanes' order and left lane 3
  51 ps ahead of the top's own flops at SS by the leads.
- B4 took the builder's answer in B0 and B3 as a shift of about 5 ps for
  every lane plus about twice the change asked, and asked of each lane the
  change that brings its lead to about 333 ps, where R2's lanes needed few
  stream hold buffers. The merge got 10 ps less lag. The builder reached
  the lane pins early again (213 to 230 ps at WC), and its tree came out as
  shallow as I1's. By R2's relation its leads put the lanes 20 to 37 ps
  ahead of the top's own flops at SS and the merge about 2 ps after them.

B4 was the one try that met both the span and the hold aim at the tree
stage, and its lags were committed. Routed, its lanes came out 7 to 10 ps
later at SS than R2's relation gave. Its tree has another shape than the
one on which the relation was read.

Run B4 routed
-------------

Run B4 is ``make final-prs_top NUM_CORES=4`` at commit ``e68b1ac``, in a
build that took the partitions, their views and their sign-off parasitics
from R2. The configuration changed every stage's stamp, and the floorplan
and placement came out as R2's, byte for byte, with 4 threads. Its tree
stage equals that of the try. Sign-off ran only its timing group (``signoff
run signoff/prs_top.toml --only timing -j 4``), which wrote the top's
parasitics for ``make clock-report``, ``make flat-timing`` and ``make
hold-buffers``. Commit ``cde4db9`` changes only a comment of the
configuration. The make rerun at it gave the same tree-stage, routed and
final databases as B4.

.. list-table:: Mean clk latencies of the partitions' flops (``make clock-report``, ps)
   :header-rows: 1

   * - partition
     - I1 SS
     - R2 SS
     - B4 SS
     - I1 FF
     - R2 FF
     - B4 FF
   * - own
     - 530.2
     - 585.9
     - 525.6
     - 304.0
     - 336.2
     - 304.4
   * - ``u_lane0``
     - 522.0
     - 546.7
     - 515.9
     - 300.5
     - 319.2
     - 308.5
   * - ``u_lane1``
     - 509.3
     - 541.6
     - 505.6
     - 288.0
     - 312.1
     - 301.1
   * - ``u_lane2``
     - 501.9
     - 557.6
     - 495.3
     - 292.7
     - 326.6
     - 297.9
   * - ``u_lane3``
     - 515.2
     - 564.1
     - 504.9
     - 305.0
     - 336.9
     - 308.8
   * - ``u_merge``
     - 509.8
     - 593.1
     - 522.8
     - 291.5
     - 344.7
     - 304.4
   * - span
     - 28.3
     - 51.5 (FAIL)
     - 30.3
     - 17.0
     - 32.5
     - 10.9

The report's closing lines for B4::

  clock report prs_top: SS mean latencies of the partitions span 30.3 ps (at most 50), pass
  clock report prs_top: FF mean latencies of the partitions span 10.9 ps (at most 50), pass

.. list-table:: The top before and after
   :header-rows: 1

   * - figure
     - R2
     - B4
   * - tree-stage cells, own mean at WC (ps)
     - 11,387, 595.9
     - 11,280, 547.0
   * - tree-stage setup WNS (ps)
     - -64.5
     - -6.0
   * - hold buffers (``make hold-buffers``, final)
     - 595
     - 300
   * - of these on port inputs, lanes 0 / 1 / 2 / 3
     - 337 (14 / 0 / 59 / 264)
     - 192 (81 / 17 / 8 / 86)
   * - of these on partition pins, scan inputs, other ends
     - 35, 4, 219
     - 0, 5, 103
   * - clock tree cells, hold ECO cells
     - 307, 3
     - 320, 6
   * - cells at the final stage
     - 11,662
     - 11,385
   * - sign-off setup at SS / hold at FF (ps)
     - +38.5 / +10.0
     - +65.0 / +8.4
   * - sign-off port register skew (ps)
     - 32.2
     - 16.0
   * - flat timing func, setup / hold (ps)
     - +22.3 / +7.1
     - +22.3 / +7.1
   * - flat timing shift, setup / hold (ps)
     - +606.1 / +7.1
     - +606.2 / +7.1

I1 placed 1,408 hold buffers at the top. In flat timing both runs end on the
reset input into a reset synchronizer for setup, and on the same path
inside the merge for hold, with both ends behind the merge's clock pin.
R2's figures are those of its own sign-off and checks.

The whole sign-off of B4's top (``signoff run signoff/prs_top.toml -j 6``,
into B4's own build, with R2's partition runs beside it) then passed 29
checks and failed only ``record``, since the figures differ from R2's
recorded ones::

  FAIL  record       14 of 16 items passed, 0 s
          fail cell_area_um2: 1836.9, recorded as 2087.5 (within 41.7)
          fail setup_slack_ns: 0.065045, recorded as 0.032985 (within 0.0167)
  SIGNOFF FAIL prs_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

It read setup +65.0 ps, hold +8.4 ps, 161.4 mW at TT and 11,385 cells. The
record check compares with the figures that runs/signoff.csv held at that
commit, which were still release 1.0's, so it also names R1's area.

Not run and weaknesses
----------------------

- The partitions were not rebuilt, and scan shift, the unknown-output
  check, the view comparison and the hand-off views were not run on B4's
  top.
- The top's sign-off hold fell from +10.0 to +8.4 ps. The hold ECO stage
  still ends with 10.0 ps in the flow's own extraction.
- The lags are still found by trial. The builder's answer moved a lane by
  up to three times the change asked (B3), and two tries took another tree
  shape (B1, B4). Any change to the top or to a partition's view needs the
  clock report again.
- The builder's skew bound did not change the tree (B2). We did not look
  for a setting of the builder that balances a block pin against its view's
  mean. The view's clock tree paths still come from an ideal pin.
- The tries' spans are estimates on placement wires, which ran 1 to 16 ps
  short of the routed spans. Only B4 was routed.
- Stream hold was judged by the repair buffers of the tree stage, not by a
  count of stream inputs under the margin before repair.
- The tree-stage sessions are no make target. ``make clock-report-standin``
  takes stand-ins for every level, while these took the partitions' sign-off
  runs and let six tie nets into the lanes pass, which the stand-in's wires
  annotate only in part. The leads per block were read in a session of the
  router on the tree-stage database.
- B4 ran without ``--record``, so the recorded sign-off figures are
  unchanged, and B4 is in no release run.
