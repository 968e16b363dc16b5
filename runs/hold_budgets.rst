Hold budgets between partitions
===============================

The merge of run F2 placed 39,728 cells against 26,016 from synthesis, and
its routed utilization rose to 56.4%. Every partition input then had a
minimum input delay of 0 ps from the mean clock arrival, so the flow's hold
repair at FF treated each link bit as if it changed at the merge's own clock
edge. Run H1 (commit ``52e14d5``) rebuilt the merge and the lane from the tree
stage with the hold budgets of the specification's timing plan (Elblag-PRS
specification, Timing plan), and timed the levels flat at FF against the F2
top.

Where the added cells come from
-------------------------------

``make hold-buffers HOLD_BUILD=build`` counts the cells of each
F2 stage that are not in the level's synthesized netlist, by the prefix that
the layout tool gives them, and follows every repair buffer through buffers
to the pins it serves. Cells exclude macros, partitions, taps and fill, as the
sign-off's placed-cell count does, so the final counts equal it. Pointed at
an empty build folder, the target fails on the first missing netlist::

  hold buffers: FAIL, missing build/checks/empty/prs_lane/synth.v

.. list-table:: Cells added since synthesis, final layouts of run F2
   :header-rows: 1

   * - kind
     - lane (each)
     - merge
     - top
     - block (four lanes)
   * - hold buffers
     - 1,191
     - 8,402
     - 1,747
     - 14,913
   * - setup repair
     - 2,396
     - 1,768
     - 682
     - 12,034
   * - port buffers
     - 1,133
     - 3,055
     - 1,751
     - 9,338
   * - tie cells
     - 559
     - 0
     - 8
     - 2,244
   * - clock tree
     - 262
     - 583
     - 319
     - 1,950
   * - slew and capacitance repair
     - 17
     - 17
     - 497
     - 582
   * - removed since synthesis
     - -162
     - -113
     - -4
     - -765
   * - synthesized, final
     - 25,863, 31,259
     - 26,016, 39,728
     - 6,254, 11,254
     - 135,722, 176,018

The block gained 40,296 cells. Hold buffers are 36% of the added cells, setup
repair 29%, port buffers 23%, ties 5% and the clock trees 5%. The lane's
setup repair happens at placement (2,212 of its 2,396). Nearly all of the
lane's tie cells are ``TIEHI`` (558).

.. list-table:: Hold buffers of run F2 by the endpoint that they serve
   :header-rows: 1

   * - endpoint
     - lane (each)
     - merge
     - top
   * - port input
     - 921 (``in_*`` 636, ``tbl_*`` 283, ``rst_n`` 2)
     - 2,516 (links 2,431, ``cfg_*`` 85)
     - 58
   * - scan input (SI pin)
     - 163
     - 5,800
     - 1,084
   * - SRAM pin
     - 58
     - 0
     - 0
   * - partition pin or output
     - 0
     - 0
     - 32
   * - internal
     - 49
     - 86
     - 573

Note that most of the merge's hold buffers are on scan-in paths, not on the
links. The flow leaves the scan enable free, so every stitched flop-to-flop
shift path gets hold repair at FF, and the merge's chains join flops that the
tree clocks up to 61.5 ps apart (the clock report of run F2). The link inputs
carry 2,431, about one ``HB2xp67`` per bit::

  u_lane2/output1126/Y (BUFx2_ASAP7_75t_R)        12.6  303.8
  u_merge/input1360/Y (BUFx2_ASAP7_75t_R)         15.3  319.1
  u_merge/hold9457/Y (HB2xp67_ASAP7_75t_R)        27.5  346.5
  u_merge/g_lane[2].u_buffer.link_word_q[143]$_DFF_P_/D
                                                  35.2   slack (MET)

That is the worst flat hold path of lane 2's link in run F2 at FF. Without
its hold buffer the path still had 7.7 ps.

Budgets
-------

The flat hold slack of run F2 at FF less each input register's slack in its
own sign-off gives the input delay that the other levels really provide. It
was 43.6, 33.5, 26.6 and 34.6 ps at the merge's links from lanes 0 to 3,
102.7 ps at the lanes' credit input, -2.4 ps at the lanes' table buses, 0.0
ps at the merge's configuration bus and -13.8 ps at the lanes' stream inputs.
Less 7.6 ps for a faster rebuilt lane and 8 ps, this gave link budgets of 25,
15, 10 and 15 ps. The link and credit outputs hold 10 ps past their hold
uncertainty (``-min -10``), and the lane's credit input has 5 ps. All other
partition inputs stay at 0.

A first try held the link and credit outputs for 45 ps. The lane's flow then
put hold buffers on its link outputs, because its tree-stage check sees them
21 ps earlier than sign-off does::

  flow hold: link_vector* worst slack -13.418991    (F2 tree stage, -min -45)

and the routed lane had 847 hold buffers on outputs and 16 ps less setup
slack at the flow's final report. At -25 ps the tree stage still buffered 213
vector outputs; at -10 ps it buffered none.

Results
-------

.. list-table:: Hold buffers of the final layouts, runs F2 and H1
   :header-rows: 1

   * - endpoint
     - merge F2
     - merge H1
     - lane F2
     - lane H1
   * - link 0 / 1 / 2 / 3
     - 624 / 638 / 582 / 587
     - 133 / 401 / 416 / 338
     - -
     - -
   * - other port inputs
     - 85
     - 85
     - 921
     - 949
   * - scan input
     - 5,800
     - 4,899
     - 163
     - 174
   * - SRAM pin
     - 0
     - 0
     - 58
     - 61
   * - output
     - 0
     - 0
     - 0
     - 3
   * - internal
     - 86
     - 7
     - 49
     - 52
   * - all hold buffers
     - 8,402
     - 6,279
     - 1,191
     - 1,239
   * - cells
     - 39,728
     - 37,571
     - 31,259
     - 31,234

The merge lost 2,123 hold buffers and 2,157 cells (5.4%). Of these, 1,143
are on the links, where the 25 ps budget of lane 0 removed four buffers in
five and the budgets of 10 to 15 ps removed 29 to 42%. The scan-in count fell by 901 without any
change to the scan budgets or the clock tree (its latency and skew are those
of F2). We have not traced why. The lane's count moved by 48, within what a
rebuild of the tree stage gives with unchanged budgets (its stream inputs
took 27 more).

.. list-table:: Sign-off timing of the rebuilt levels (``--only timing``), H1
   :header-rows: 1

   * - level
     - setup at SS (ps)
     - hold (ps)
     - verdict
   * - lane
     - +72.3
     - +8.6
     - 8 checks passed, SIGNOFF PARTIAL
   * - merge
     - +35.2
     - +3.9
     - 8 checks passed, SIGNOFF PARTIAL

.. list-table:: Flat timing, H1 lane and merge with the F2 top (``make flat-timing``)
   :header-rows: 1

   * - mode
     - hold at FF (ps)
     - setup at SS (ps)
   * - func
     - +3.9 (F2: +4.7)
     - +36.3 (F2: +42.3)
   * - shift
     - +3.9 (F2: +4.7)
     - +497.9 (F2: +497.9)

The worst flat hold path lies inside the merge (``link_word_q[289]`` to
``word_q[300]`` of lane 1's buffer), as in the merge's own sign-off (+3.9 ps).
The interface paths keep ample slack in flat timing at FF (func):

.. list-table:: Worst flat hold slack through partition pins at FF (ps)
   :header-rows: 1

   * - pins
     - F2
     - H1
   * - merge ``link0_*`` / ``link1_*`` / ``link2_*`` / ``link3_*``
     - 55.5 / 49.3 / 35.2 / 51.9
     - 29.9 / 34.5 / 26.0 / 29.2
   * - lane ``link_credit``
     - 135.2
     - 133.1
   * - lane ``tbl_*``
     - 24.9
     - 31.0
   * - merge ``cfg_*``
     - 12.8
     - 12.6
   * - lane ``in_*``
     - 15.5
     - 13.9

Not run
-------

- The top was not rebuilt against the H1 views of the lane and the merge,
  and not signed off with them. Flat timing does not need that: it reads each
  level's netlist and parasitics, the partitions keep their outlines and
  pins, and the merge's clock insertion is unchanged (161.0 ps at BC against
  161.6). The top's own hold check at the partition pins reads the views,
  which now ask more hold at the merge's link pins. That check is open until
  the top is rebuilt on the new views.
- No whole sign-off was run on either rebuilt level, only its timing group.
- The lane's stream inputs get 13.8 ps less from the top in flat timing than
  their 0 ps budget assumes, because the top's chip budgets count from the
  mean of all registers. The lane's own 21 ps of hold slack there covers it
  in H1. A lane rebuilt closer to its hold margin would miss flat hold on
  those inputs.
- The link budgets rest on the link register's clock-to-output (58.3 ps at
  the least in F2), of which the lane's own check holds only 18 ps. Flat hold
  timing at FF is the only check of the rest.
