Clock views and block lags (runs CV0 to CV3)
============================================

The top's tree builder balances each partition's clock pin against the
partition's timing view. After the lane's clock root moved to its port, the
lane's view rose 40.6 ps at WC while its flop mean rose 8.8 ps, and the
block lags that make up the difference were found by five tries at the tree
stage (Top clock balance record, runs B0 to B4). This record times every
routed view at the clock transition that its parent delivers, and replaces
the tried lags by lags that a script computes before the tree stage.

Run CV0 is the baseline build of commit ``d45c967``: R2's partitions, their
sign-off runs, and the top made final with B4's lags and signed off with
``--only timing``. It gives B4's figures again (span 30.3 ps at SS and
10.9 ps at FF, 300 hold buffers, setup +65.0 ps and hold +8.4 ps in
sign-off). CV0's top was built with 4 threads, every later run with 3.

Cause
-----

The view is written by the router's timing model from the partition on its
sign-off parasitics. Every clock arc of the model is a table over the
transition at the clock pin (0 to 320 ps), including ``max_clock_tree_path``
and ``min_clock_tree_path``, and ``write_timing_model`` characterizes the
tables over that axis whatever transition the session sets. A timer that
reads the view at the top's real slew therefore gets the partition's
latency at that slew. The ideal pin lies in two other places:

- The tree builder reads the table's entry at zero slew, which is the
  latest late arrival at the partition's registers from an ideal edge.
- The lane's latest arrival lies 34.4 ps after its flop mean at SS, and the
  clock report balances the mean.

The lane's view at zero slew is 324.6 ps at WC against a flop mean of
295.5 ps at the top's slew. The builder therefore needs a lag of about
29 ps on the lane's pin. The merge's view gives 290.6 ps against 267.5 ps.

Clock transitions
-----------------

The views are now written with ``set_input_transition`` on the clock ports
and no driving cells, and the scaling of the clock tree tables (which puts
the derates back) is anchored at the latency timed at that transition
instead of at zero slew. The figures are the rising late slews at the
partitions' clock pins in the top's sign-off timing of CV0, the mean of the
four pins for the lane. The top's figures are the transitions that sign-off's
``BUFx4_ASAP7_75t_R`` gives on its clock ports, read in the clock report's
session of CV0's three levels, which the integration notes now state as the
chip's clock.

.. list-table:: Clock transition at the pin, CV0 (ps)
   :header-rows: 1

   * - pin
     - SS
     - TT
     - FF
   * - ``u_lane0/clk`` to ``u_lane3/clk``
     - 21.6, 20.4, 14.2, 13.2
     - 15.2, 15.8, 9.7, 9.5
     - 12.1, 13.8, 7.6, 8.1
   * - lane view (mean of the four)
     - 17.3
     - 12.6
     - 10.4
   * - ``u_merge/clk``
     - 14.3
     - 10.1
     - 8.2
   * - top ``clk``, ``pclk``
     - 51.4, 14.9
     - 33.5, 10.0
     - 23.5, 7.4

The tables of the lane and the merge moved by 0.02 ps at most, since only the
anchor of the scaling changed. The top's ``clk`` tables moved by up to 0.38
ps (585.12 against 584.77 ps for the rising ``max_clock_tree_path`` at zero
slew, against a view of CV1's top anchored at zero slew), because 51.4 ps
falls between the model's slew points of 40 and 80 ps. Its ``pclk`` tables
moved by 0.01 ps and every other arc is unchanged, so the timing of the
views as such is the same as before.

Views against the flop means
----------------------------

The flop means come from the clock report's own session on each partition's
sign-off run, with the clock port at the transition above in place of the
SDC's driving cell (``build/LEVEL/views/clock_LEVEL_SS.txt``). Before, the
partition's clock report drove the port with the SDC's ``BUFx4``. The latest
late arrival of the clock report and the view's ``max_clock_tree_path`` at
the same transition agree within 0.1 ps at every corner, so the view's max
path is the latest arrival, not the mean.

.. list-table:: Insertion of the views and flop means, WC/SS and BC/FF (ps)
   :header-rows: 1

   * - partition, corner
     - view max path at zero slew
     - before: flop mean, latest late (``BUFx4``)
     - after: view max path at the pin's slew
     - after: flop mean, latest late (pin's slew)
     - view at zero slew less the lag
   * - lane WC/SS
     - 324.6
     - 297.4, 332.3
     - 329.9
     - 295.5, 330.0
     - 295.5
   * - lane BC/FF
     - 197.4
     - 181.7, 200.7
     - 200.0
     - 181.1, 199.9
     - not used
   * - merge WC/SS
     - 290.6
     - 270.0, 298.0
     - 294.9
     - 267.5, 295.0
     - 267.5
   * - merge BC/FF
     - 171.9
     - 157.9, 175.2
     - 173.9
     - 156.9, 173.9
     - not used

At its pin's slew the view lies 34.4 ps (lane) and 27.4 ps (merge) after
the flop mean at WC, and 18.9 and 17.0 ps at BC, which is the tree's spread
and derate, not an error of the view. What the builder balances, the view at
zero slew less the computed lag, equals the flop mean at SS by construction.

Lags
----

``flow/block_lags.py`` computes each block's lag from its WC view and its
flop mean at SS, with the formula in its comments::

  lag = V - M - A

  V  the view's rising max_clock_tree_path at zero slew, WC
  M  the mean clk latency of the block's flops at SS, pin at the top's slew
  A  the top's own target (BLOCK_CLOCK_AIM), 0 ps

The Makefile makes the clock figures after the views, the lags after both,
and names the lag file in the stamp of the top's final tree stage, which
reads it through ``BLOCK_CLOCK_LAGS``. All four lanes share one view, so
they get one lag.

.. list-table:: Lags (ps)
   :header-rows: 1

   * - block
     - B4, tried
     - CV1, computed
   * - ``u_lane0``, ``u_lane1``, ``u_lane2``, ``u_lane3``
     - 27, 30, 26, 22
     - 29.1 each
   * - ``u_merge``
     - 25
     - 23.1

Changing ``flow/cts_setup.tcl`` put the partitions' tree stages in the make
run again. They gave the same databases, so their later stages stayed.

Run CV1
-------

CV1 is ``make final-prs_top NUM_CORES=3`` at commit ``4463c2a``, then
``signoff run signoff/prs_top.toml --only timing -j 3``, ``make
clock-report``, ``make flat-timing`` and ``make hold-buffers``. The views'
0.01 ps of rounding changed the top's placement repair (its first step
reads 43.529 ps against 43.519 ps in CV0), so CV1's placement is not B4's.
A second build of the tree stage gave the same final DEF as the one signed
off, and the make run again at the commit rewrote the lag file with the
same content and left every stage.

.. list-table:: Mean clk latencies of the flops (``make clock-report``, ps)
   :header-rows: 1

   * - partition
     - B4 / CV0 SS
     - CV1 SS
     - B4 / CV0 FF
     - CV1 FF
   * - own
     - 525.6
     - 549.8
     - 304.4
     - 316.5
   * - ``u_lane0``
     - 515.9
     - 530.3
     - 308.5
     - 321.5
   * - ``u_lane1``
     - 505.6
     - 530.6
     - 301.1
     - 314.6
   * - ``u_lane2``
     - 495.3
     - 525.4
     - 297.9
     - 313.7
   * - ``u_lane3``
     - 504.9
     - 536.5
     - 308.8
     - 323.6
   * - ``u_merge``
     - 522.8
     - 538.4
     - 304.4
     - 313.1
   * - span
     - 30.3
     - 24.4
     - 10.9
     - 10.5

::

  clock report prs_top: SS mean latencies of the partitions span 24.4 ps (at most 50), pass
  clock report prs_top: FF mean latencies of the partitions span 10.5 ps (at most 50), pass

.. list-table:: The top before and after
   :header-rows: 1

   * - figure
     - B4 / CV0
     - CV1
   * - clock buffers and levels of ``clk`` at the tree stage
     - 259, 13
     - 376, 15
   * - tree-stage own mean at WC (ps), setup WNS (ps)
     - 547.0, -6.0
     - 567.5, -40.4
   * - hold buffers (``make hold-buffers``, final)
     - 300
     - 845 (miss)
   * - of these on port inputs, lanes 0 / 1 / 2 / 3
     - 192 (81 / 17 / 8 / 86)
     - 710 (264 / 152 / 30 / 264)
   * - clock tree cells, cells at the final stage
     - 320, 11,385
     - 437, 12,014
   * - global-route overflow, router violations
     - 0, 0
     - 1 (M7), 0
   * - sign-off setup at SS / hold at FF (ps)
     - +65.0 / +8.4
     - +91.9 / +10.0
   * - sign-off port register skew (ps, at most 41.7)
     - 16.0
     - 29.6
   * - flat timing func, setup / hold (ps)
     - +22.3 / +7.1
     - +22.3 / +7.1
   * - flat timing shift, setup / hold (ps)
     - +606.2 / +7.1
     - +604.0 / +7.1

``make views-top-compare`` on CV1 times the top on the new views and the
three levels flat, and ``make views-compare`` each view against its
partition (the merge at SS only, see below)::

  views at the top SS: setup, the views at most +0.2 ps optimistic (u_lane0/tbl_rdata[40]), +16.1 ps on port paths (u_lane1/in_ready, not judged), at most 5; pass
  views at the top FF: hold, the views at most +0.9 ps optimistic (u_lane3/link_meta[0]), +1.3 ps on port paths (u_merge/vec_data[85], not judged), at most 5; pass
  views compare prs_lane SS: largest difference +1.0 ps (input_hold lane_id[0]), at most 5, pass
  views compare prs_lane TT: largest difference +0.6 ps (output_max link_vector[244]), at most 5, pass
  views compare prs_lane FF: largest difference +0.4 ps (output_max link_vector[140]), at most 5, pass
  views compare prs_merge SS: largest difference +0.9 ps (output_max vec_data[73]), at most 5, pass

The span is within the 50 ps at both corners and narrower than B4's, and
sign-off's setup and hold are better. The hold buffers are not: with the
same kind of lag the builder built a tree two levels deeper, 20 ps later at
WC, and the stream inputs of lanes 0 and 3 all took a hold buffer at the
tree stage. The lanes lie 2.8 ps before to 7.1 ps after the top's own flops
at FF, against 6.5 ps before to 4.4 ps after in B4, and each lane's 264
stream inputs have near equal paths, so a few ps decide whether all or none
of them are padded.

Run CV2: an aim of 5 ps
-----------------------

CV2 set ``BLOCK_CLOCK_AIM`` to 5 ps at ``4463c2a`` (lags 24.1 and 18.1 ps)
and rebuilt the top from the tree stage on CV1's placement, through the
final stage and ``make hold-buffers``. It was not signed off. The builder
took yet another tree (275 buffers, 14 levels) with the top's own mean
35.6 ps earlier at WC than CV1's, so the lanes came later against it, not
earlier: 982 hold buffers, 839 of them on port inputs (266 / 263 / 46 /
264). The aim stays at 0 ps. Between CV0, CV1 and CV2 the top's own mean at
WC moved by 35 ps for lags that differ by 5 ps, which no lag computed
before the tree can foresee.

Run CV3: a shifted lane view
----------------------------

CV3 copied CV1's build, raised both clock tree paths of the lane's views by
20 ps at WC (14 at TC, 12 at BC), as a scratch view, and ran the top to its
tree stage. Nothing of it is committed.

::

  block lags: prs_lane view 344.6 ps, flop mean 295.5 ps, aim 0.0 ps, lag 49.1 ps
  block lags: prs_merge view 290.6 ps, flop mean 267.5 ps, aim 0.0 ps, lag 23.1 ps
  cts setup: 4 clock pins of prs_lane built 49.1 ps late

The lane's lag moved by the 20.0 ps of the shift, and the merge's did not,
so the insertion that the builder balances stayed at 295.5 ps. At the tree
stage the lanes' estimated flop means (pin arrival plus 295.5 ps) lay 2.4
to 16.2 ps before the top's own at WC, against 7.8 to 20.1 ps in CV1. The
shifted view also changed the top's placement, so the two trees differ by
more than the shift.

Not run and weaknesses
----------------------

- The hold buffers miss B4's 300 in CV1 (845), and CV1's tree-stage setup
  (-40.4 ps) is worse than B4's (-6.0 ps), though sign-off's setup and hold
  are better. The lags balance the means at WC by construction, but the
  builder's own tree and its reach of the block pins move by up to 35 ps
  from run to run (CV0 to CV2).
- The builder balances at WC only. A partition's latency scales from SS to
  FF by 0.61 (lane) and 0.59 (merge), the top's tree by 0.58, so a lane
  balanced at SS lands about 11 ps later at FF and the merge 3 ps. The
  formula takes SS alone.
- The slews of the Makefile come from CV0's top. CV1's tree gives the lanes
  21.0, 35.5, 15.4 and 17.7 ps at SS (mean 22.4 ps), which would raise the
  lane's flop mean by about 1.6 ps. The tables are read at the real slew by
  every timer, so only the lag carries that error.
- The whole sign-off of CV1's top, scan shift, the unknown-output check and
  the hand-off (``make handoff``, ``make handoff-check``) were not run. The
  top's view with the chip's transition differs from one anchored at zero
  slew only in its tree tables (up to 0.38 ps), so the scan outputs' 5.0 to 5.3 ps in the hand-off check are
  not explained by the ideal ramp and stay open.
- CV2 and CV3 are tree-stage and hold-buffer figures only, and CV3 times
  the lanes' means by estimate, not routed.
- ``make views-compare`` was stopped after the merge at SS, to leave the
  machine to the top's comparison, so the merge's TT and FF views were not
  compared. Their tables moved by 0.02 ps at most.

Stream hold under the computed lags (runs TH1 and TH2)
------------------------------------------------------

The lanes' stream inputs (``in_valid``, ``in_data``, ``in_last``,
``in_bytes``, ``in_tenant``) come straight from the top's ports
``port0_*`` to ``port3_*``, with no register of the top between. The top's
constraints launch them 0 ps after the top's own mean arrival (the reference
register that ``at_mean_arrival`` picks), and the lane's constraints budget
them 0 ps after the lane's own mean. Inside the lane they are captured by
``u_ingress.port_data`` flops, which sit about 23 ps after the lane's
reference at FF and are padded by the lane's own repair. In the lane's
sign-off on CV1 the worst of them (``in_data[246]``) meets hold at FF with
3.7 ps, under the top's repair margin of 5 ps (``HOLD_SLACK_MARGIN``). A
lane whose flop mean at FF lies after the top's own mean therefore has its
stream inputs padded at the top's tree stage.

We timed CV1's tree-stage database in a session of the router with the
top's constraints read again after the tree, as the repair reads them. The
lanes' estimated flop means (pin arrival midway between early and late,
plus the lane's flop mean at the top's slew) lie against the top's own
flops as follows (ps, SS at WC and FF at BC against the reference register):

.. list-table:: CV1 at the tree stage
   :header-rows: 1

   * - block
     - estimated offset at SS
     - estimated offset at FF
     - stream hold buffers (final)
   * - ``u_lane0``
     - -14.2
     - +8.7
     - 264
   * - ``u_lane1``
     - -17.7
     - +1.8
     - 152
   * - ``u_lane2``
     - -20.4
     - +0.1
     - 30
   * - ``u_lane3``
     - -8.1
     - +10.7
     - 264

Two causes add up:

- The lags balance at SS, but the lane's tree scales from SS to FF by
  0.613 (181.1 against 295.5 ps) and the top's own by 0.576 (316.5 against
  549.8 ps in CV1, 0.573 to 0.579 in I1, R2 and B4). A lane balanced at SS
  lands about 12 ps after the top's own flops at FF, and the pins' own
  path adds about 5 ps more.
- The builder places a block pin so that the pin's late arrival (derated
  by 1.05) plus the view's insertion less the lag meets the top's own mean.
  That sum lies within 7 ps of the own mean for every lane in CV1 and
  TH1, and within 13 ps in TH2. The clock report times the flops midway between early and late, so
  every block lands about 5 % of its pin arrival (14 to 18 ps at WC) ahead
  of the aim. This is the lead that B4 and CV1 showed at SS.

The lanes are also bounded from the other side. The top's answer registers
(``g_lane_bus*.u_answer.*``, ``u_merge_answer.*``) are built 20 ps early by
``REGISTER_CLOCK_LEADS`` and capture the lanes' table answers, so a lane
that lies far ahead of the top at FF breaks hold there. For few hold
buffers a lane's mean at FF must stay between about 20 ps before the top's
own mean and the mean itself.

Tries
-----

Commit ``747f716`` balanced each block's flop mean at FF, taken back to
WC by the top's scale::

  lag = V - (M_FF + A) / S     S = 0.576

TH1 ran with ``A`` = 5 ps (the top's hold margin over the lane's 3.7 ps)
and TH2 with ``A`` = 0 given to the script. Both rebuilt the tree stage on CV1's placement in a
copy of CV1's build, then global route, route, the hold ECO and the final
stage. TH1 was signed off with ``--only timing -j 3``, followed by ``make
clock-report`` and ``make hold-buffers``. TH2 ran to the final stage and
``make hold-buffers`` only.

::

  block lags: prs_lane view 324.6 ps, flop mean at FF 181.1 ps, aim 5.0 ps, scale 0.576, lag 1.5 ps
  block lags: prs_merge view 290.6 ps, flop mean at FF 156.9 ps, aim 5.0 ps, scale 0.576, lag 9.5 ps
  clock report prs_top: SS mean latencies of the partitions span 66.8 ps (at most 50), FAIL
  clock report prs_top: FF mean latencies of the partitions span 42.1 ps (at most 50), pass

.. list-table:: The top before and after
   :header-rows: 1

   * - figure
     - CV1
     - TH1, aim 5 ps
     - TH2, aim 0 ps
   * - lags, lanes / merge (ps)
     - 29.1 / 23.1
     - 1.5 / 9.5
     - 10.2 / 18.2
   * - clock buffers and levels of ``clk`` at the tree stage
     - 376, 15
     - 239, 14
     - 384, 18
   * - tree-stage own mean at WC (ps), setup WNS (ps)
     - 567.5, -40.4
     - 609.4, -77.6
     - 662.7, -146.4
   * - tree-stage hold buffers (repair's count)
     - 704
     - 17
     - 82
   * - estimated lane offsets at FF, lanes 0 / 1 / 2 / 3 (ps)
     - +8.7 / +1.8 / +0.1 / +10.7
     - -14.1 / -24.8 / -15.6 / -4.3
     - -7.8 / -6.7 / -21.5 / -11.6
   * - hold buffers at global route (repair's count)
     - 134
     - 1,221
     - 626
   * - hold buffers (``make hold-buffers``, final)
     - 845
     - 1,238 (miss)
     - 708 (miss)
   * - of these on stream inputs, lanes 0 / 1 / 2 / 3
     - 710 (264 / 152 / 30 / 264)
     - 13 (0 / 0 / 0 / 13)
     - 24 (9 / 9 / 0 / 6)
   * - of these on port outputs, internal ends
     - 0, 134
     - 120, 1,098
     - 1, 679
   * - final-stage setup WNS in the flow (ps)
     - +1.5
     - -71.6
     - -98.2
   * - span SS / FF (``make clock-report``, ps)
     - 24.4 / 10.5
     - 66.8 (FAIL) / 42.1
     - not run
   * - sign-off setup at SS / hold at FF (ps)
     - +91.9 / +10.0
     - +67.8 / +8.2
     - not run
   * - sign-off port register skew (ps)
     - 29.6
     - 28.2
     - not run

Balancing at FF removed the stream hold buffers in both tries, as the
cause predicts. The builder took the lower lags as a reason to build the
top's own tree later (609.4 and 662.7 ps against 567.5 ps at WC), since it
reaches the lane pins no earlier than about 250 ps at WC. The lanes then
lay 47 to 67 ps ahead of the top's own flops at SS in TH1, and 12 to 42 ps
at FF, past the answer registers' 20 ps. Global route's repair padded the
answer registers (worst ``g_lane_bus[1].u_answer.first_q[67]``, -57.7 ps in
TH1, ``g_lane_bus[2].u_answer.first_q[64]`` in TH2). Neither try meets the
span and the hold count together, so commit ``3e27a61`` takes the formula
back to CV1's and the aim stays at 0 ps.

The window is about 20 ps wide at FF, while the builder scatters the four
lanes over 11 to 21 ps at FF by the estimate (30 ps routed in TH1), and
moved its own mean by 53 ps between lags 8.7 ps apart (TH1 and TH2). A lag computed before the tree cannot put
all four lanes inside it. The lanes' answer registers and their stream
inputs would both have to move with the lanes, by leads that follow the
built tree, which no run here tried.

Not run and weaknesses
----------------------

- Both tries are misses against R2's 595 hold buffers and B4's 300. TH1
  also fails the clock report's span at SS. Nothing of them stays in the
  flow.
- The tries ran on CV1's partitions and placement. The integration build's
  partitions (LS5 lane) gave their views and clock figures after the tries
  had started, and were not used. With TH1's formula they would give lags
  of -0.6 ps (lane, flop mean 182.4 ps at FF) and 9.5 ps (merge).
- The estimated offsets come from a session of the router on the
  tree-stage databases, not from a make target, and read the lane's flop
  mean at the top's slew of CV0.
- TH2 was not signed off, and its span was not reported.
- The stages from the tree on were run by the flow's stage commands as the
  make run gives them, not by make, because the branch's lane settings
  (LS5) would have rebuilt CV1's lane in the copy.
- The whole sign-off, scan shift, the unknown-output check and the
  hand-off were not run on TH1.
