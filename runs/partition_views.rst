Partition views
===============

The top places four lanes and one merge as hardened blocks and times them by
their LEF and Liberty views, one view a corner. Run V1 wrote the views of run
F2's routed lane and merge again with the fixed view script (commit
``47cc897``), compared each of them with its partition's own timing
(``make views-compare``), and made the final top against them with a lag on
the blocks' clock pins (settings of commit ``3ccaa8b``). The lane and merge
layouts are F2's, unchanged.

Cause
-----

The view script extracted the routed partition in the layout tool and then
wrote the timing model. That tool's extraction reaches its timer only through
a SPEF file, which the script never wrote or read, so the views were timed on
pin capacitances alone. Their clock insertion came out about 100 ps short of
the lane's and the merge's routed trees, and their clock to output 130 to
244 ps short. Neither the source latency nor an ideal clock leaked into the
routed views: that branch of the script sets no latency, and only the
placement views are timed with ideal clocks. The flat clock report of run F2
shows the result at the top::

    u_lane0    flop   clk    SS        7022     461.6     468.0     476.7      15.1
    u_merge    flop   clk    SS       11819     475.8     483.1     491.7      15.9
    balance SS 73.3 ps across own u_lane0 u_lane1 u_lane2 u_lane3 u_merge

A second fault was hidden under the first. The timing model writes each clock
tree path with the session's derate taken out (the lane's 290.10 ps late
arrival was written as 276.29 ps, exactly 1/1.05), and neither OpenSTA nor the
layout tool adds a derate back when it reads a view. The early and late
insertion seen by the top were thus 5% inside sign-off's, 12 to 14 ps at SS.

Fix
---

- Each view session reads the SPEF that the partition's sign-off run
  extracted at that corner (WC, TC and BC from SS, TT and FF), ahead of the
  SDC, whose port budgets look up the mean clock arrival. The SDC is still
  read without the input drivers.
- The rule fails when the sign-off run is missing, when its layout is not
  ``build/<level>/final.def``, or when the view log shows a SPEF warning.
- After the model is written, its min and max clock tree paths are scaled so
  that at zero slew they equal the earliest and latest arrival of the
  session. The factors came out as exactly 0.9500 and 1.0500 at every corner.

Views against the partitions
----------------------------

``make views-compare`` times each partition alone in OpenSTA, on its routed
netlist and sign-off SPEF, and its view as the only cell of a wrapper, both
with the flow constraints and sign-off's input drivers. Every port is timed
from the clock edge at the clock port. The tables are in
``build/checks/views``. The largest difference of the view from the
partition, in ps:

.. list-table::
   :header-rows: 1

   * - level, corner
     - views
     - insertion min / max
     - input setup / hold
     - clock to output max / min
   * - lane SS
     - F2
     - -66.2 / -122.5
     - -108.2 / -108.7
     - -244.4 / -206.0
   * - lane SS
     - V1
     - +2.4 / +2.8
     - -2.5 / +3.4
     - +3.2 / +2.5
   * - lane TT
     - F2
     - -47.0 / -92.7
     - +72.5 / -79.6
     - -170.6 / -150.0
   * - lane TT
     - V1
     - +2.3 / +2.7
     - -2.3 / +3.1
     - +3.1 / +2.4
   * - lane FF
     - F2
     - -35.8 / -76.0
     - +55.0 / -64.0
     - -132.1 / -116.4
   * - lane FF
     - V1
     - +2.4 / +2.8
     - -2.5 / +3.0
     - +3.2 / +2.5
   * - merge SS
     - F2
     - -75.9 / -90.8
     - +92.1 / -98.9
     - -234.4 / -218.7
   * - merge SS
     - V1
     - +0.1 / +0.1
     - +0.6 / -0.5
     - +0.7 / -0.3
   * - merge TT
     - F2
     - -56.6 / -69.1
     - +71.3 / -77.2
     - -184.3 / -155.8
   * - merge TT
     - V1
     - +0.0 / +0.0
     - +0.6 / -0.5
     - +0.6 / -0.3
   * - merge FF
     - F2
     - -44.5 / -56.9
     - +57.1 / -65.1
     - -156.6 / -130.2
   * - merge FF
     - V1
     - +0.0 / +0.1
     - +0.5 / -0.4
     - +0.5 / -0.3

Every view of run V1 passes within the 5 ps that the comparison allows. The
lane's views stay about 2.7 ps late on every figure. The likely cause is
the clock pin's capacitance in the view (1.16 fF), which leaves out the
9.1 fF of wire that the partition's clock net carries inside, so that the
driver sees a lighter load at the view than at the partition. The merge
shows no such offset.

The comparison was seen to fail on bad input: on F2's views at every corner
of both levels, and on the lane's placement views, which have no clock tree
path and differ by up to 5,247 ps on the ports
(``make views-compare-selftest`` passes only when they are refused). A whole
``make views-compare`` takes about 36 minutes, most of it in the merge's
searches port by port.

The top's tree
--------------

The tree builder balances a block's clock pin against the block's
``max_clock_tree_path``, the latest late arrival inside it. With F2's short
views it built the blocks 211 to 219 ps ahead of the top's own registers, and
the blocks' flops came 48 to 73 ps after them. Against the corrected views and
with no lead, a trial tree at the tree stage (wires estimated from placement)
put the top's own flops at 577 ps at SS and the blocks' clock pins at 249 to
261 ps, 60 ps or more too early for flops that sit 230 to 260 ps behind their
pins. The final variant of the top now sets
``BLOCK_CLOCK_LEADS = prs_lane -45 prs_merge -55``, a lag on each block's
clock pins that ``flow/cts_setup.tcl`` hands to the tree builder by the same
means as the SRAM lead. The merge's flops sit further behind its pin than the
lane's, but the tree builder gave the merge the larger lead in the first
try, so the merge gets the larger lag. Flat figures, from ``make
clock-report`` and ``make flat-timing`` on the levels' sign-off folders:

.. list-table::
   :header-rows: 1

   * - figure
     - F2
     - V1
   * - mean latency at SS, own / lanes / merge (ps)
     - 409.8 / 457.6 to 468.0 / 483.1
     - 494.6 / 477.0 to 486.8 / 503.0
   * - span of partition means at SS (at most 50 ps)
     - 73.3, fail
     - 26.1, pass
   * - mean latency at FF, own / lanes / merge (ps)
     - 233.7 / 265.4 to 283.9 / 286.1
     - 286.4 / 279.8 to 289.9 / 294.5
   * - span of partition means at FF (at most 50 ps)
     - 52.3, fail
     - 14.6, pass
   * - flat setup, func at SS (ps)
     - +42.3
     - +46.5
   * - flat hold at FF, func and shift (ps)
     - +4.7, +4.7
     - +4.8, +4.8
   * - top's sign-off setup / hold slack (ps)
     - +148.6 / +4.7
     - +62.0 / +4.8
   * - top's clock latency / skew at sign-off (ps)
     - 409.8 / 40.0
     - 494.6 / 52.6
   * - top's hold buffers (tree and global route)
     - 1,747
     - 3,038
   * - top's cells at the end / global-route overflow
     - 11,246 / 31
     - 14,025 / 226

The top's sign-off of run V1 ran the timing group alone
(``signoff run signoff/prs_top.toml --only timing``): corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions passed, and the
verdict is PARTIAL. Its lower setup slack is the top's own paths to and from
the blocks, now timed with the blocks' real clock to output and input hold.

What failed or stays open
-------------------------

- The first final top, with lags of 55 ps on the lanes and 25 ps on the
  merge, took 4,400 hold buffers, overflowed global routing by 5,204 tracks
  and ended detailed routing with 591 violations. The tree builder's answer to
  a lag is not monotonic (trial trees at the tree stage put the merge pin from
  186 to 260 ps for lags of 25 to 40 ps), so the lags are set by trial and
  must be checked again by the clock report after any change to the top.
- The top's own clock latency rose by 85 ps, and its hold buffers by 1,300.
  Its own flops now sit at the blocks' mean, not ahead of it.
- The placement views (``views_place``) are unchanged. They carry ideal
  clocks and estimated wires, and the placement-stage top is still balanced
  against them.
- The views need the partitions' sign-off runs, so ``make final`` must follow
  ``make signoff-prs_lane signoff-prs_merge``.
- The rest of the top's sign-off (drc, lvs, ir, levels and the others) was not
  run on run V1's layout.
