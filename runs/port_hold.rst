Port hold buffers (runs PH1 to PH3)
===================================

Release 1.0 (run R1) placed 14,237 hold buffers in the block, and 21 hold ECO
cells at the top. This record traces the port groups and the top's other
hold buffers to their causes and gives the fixes of release 1.1. The base is
the release 1.0 flow rebuilt at commit ``9a0cb1d`` (run PH0), whose counts
equal R1's at every level. Counts come from ``make hold-buffers`` (or
scripts/hold_buffers.py on one level), timing from the sign-off command and
from ``make flat-timing``. Traces are at FF in mode func unless a corner is
named.

Where the hold need comes from
------------------------------

Every port budget counts from the reference register that sign-off picks
nearest the mean arrival. The hold check launches the input at that
register's early arrival and captures it at the port register's late
arrival, with no common path credited, so the input must cover the OCV of
the whole tree. A lane stream input in the lane's own sign-off of run R1::

  u_table.cmd_wdata[61]/CLK (reference, early)        183.0
  in_data[155] -> input651 (BUFx2)             12.0   195.7
  hold6187 (HB4xp67, tree stage)               40.4   236.1
  hold6871 (BUFx2, route stage)                13.9   250.0
  u_ingress.port_data[155]/CLK (late)                 204.1
  uncertainty 8.0, hold time 7.0, required            219.1   slack 31.0

The stream register is clocked 21 ps after the reference by this count,
though both sit within 8 ps of the mean. Before repair the tree stage saw
the stream inputs at -20.5 ps (median) at FF and -29.4 ps at SS.

The second buffer on that path comes from the global-route stage. Its hold
repair found no violation in the lane and then padded the ends that met the
5 ps margin narrowly::

  [INFO RSZ-0033] No hold violations found.
  [INFO RSZ-9495] 670 endpoints meet hold too narrowly for coupling and variation. ...
  [INFO RSZ-0032] Inserted 687 hold buffers.

These pads were 687 of the lane's 1,263 hold buffers, 472 of the merge's and
1,353 of the top's. At the top they served ends with a great deal of slack:
the vector outputs kept 83 ps of hold at the final stage with them, and 55
ps in flat timing without them. No check of the project asks for that
margin. Since commit ``c034e9a`` the route stage repairs only the ends under
the margin (tools/README.rst); the tree stage is unchanged.

Groups
------

Lane inputs (907 in R1: streams 535, table bus 370, reset 2)
  The need is the one traced above. About one buffer a bit is needed at the
  tree stage and one more was the route-stage pad. We tried leading the
  stream and table registers inside the lane: a lead of 25 ps moved them 13
  ps at FF and 31 ps at SS, built the lane's whole tree 49 ps shorter at SS,
  added hold buffers inside the lane (694 at the tree stage against 569), and
  still left 229 of 267 stream inputs under the
  margin at FF, and a lead large enough to clear them breaks the 30 ps that
  port registers may stand from the mean. The stream budget cannot rise
  either, since the top gives less than 0 ps in flat timing (equivalent
  input delay -12.8 ps in run PH2, -21.2 ps in run PH3). The table bus comes
  from the top's command retiming registers over about 200 um of wire::

    g_lane_bus[1].u_command.second_q[110]/CLK (early)   349.2
    u_lane1/input887 (BUFx2)                     15.5    407.0
    u_lane1/hold6430 (BUFx2)                     15.0    422.0
    u_lane1/u_table.port_wdata[110]/CLK (late)           392.3
    uncertainty 8.0, CRPR -8.7, hold 7.8                 399.4   slack 22.7 (run PH3)

  The top gave it 40.9 ps at the least in run PH2, so its budget is now 25
  ps. Streams stay at 273 buffers a lane (one a bit), and the table bus falls
  from 370 to 119.

Merge link inputs (1,552 in R1)
  The same count of OCV against the reference, less the link budgets (25,
  15, 10 and 15 ps), which date from run F2. Flat timing of run PH2 gives
  80.5, 48.5, 46.6 and 80.6 ps for lanes 0 to 3. The budgets are now 35, 15,
  20 and 50 ps, and the configuration bus 30 ps (49.2 ps given). They lie
  below what the rule of the specification allows, because they were read
  before the budgets already in the merge's constraints were added back; the
  flat check below holds them. A link path of run PH3::

    u_lane1/u_retire.link_vector[475]/CLK (early)           339.5
    u_lane1/output1489 -> u_merge/input1148 -> hold6868     428.7
    u_merge/...link_word_q[475]/CLK (late)                  375.4
    uncertainty 8.0, CRPR -8.7, hold 8.0                    382.8   slack 45.9

  Link 3 needs no buffer now, and link 1, whose budget stays, keeps 367.

Top inputs (792 in R1: lanes 0, 2 and 3, 255 to 266 each; lane 1 5)
  The chip's stream budget counts from the mean arrival at the top's own
  registers. The clock report of R1 put the lanes' flops 10.0, 1.4, 22.7 and
  13.9 ps after that mean at FF, and only lane 1 was early enough to need no
  top buffer. Once the lanes lost their route-stage pads (run PH1), their
  views asked more at the stream pins and lane 1 needed 264 as well. The top
  now lags the lanes 25 ps and the merge 35 ps (45 and 55 before), and its
  retiming registers move with the blocks: those that take answers lead 20
  ps and those that send commands lag 18 ps, which keeps the top's mean. The
  tree builder's answer is not monotonic (tree-stage trials below), and the
  same settings gave 522 stream buffers against the partitions of PH1 and
  675 against those of PH3. In run PH3 the lanes sit 9.3 ps before to 6.3
  ps after the top's mean at FF.

Top outputs (326 in R1) and partition pins (44 in R1)
  Route-stage pads alone, on the vector outputs and on lane 1's link at the
  merge's pins. The vector outputs keep 58.8 ps in flat timing in run PH3
  without them.

The top's other hold buffers (839 in R1)
  They serve the top's retiming registers: 545 on the answer bus from the
  lanes into ``u_answer.first_q``, 227 on the hop from ``first_q`` to
  ``second_q``, 37 on the command registers, 19 on the merge's answer and 10
  on the access logic's answer register, and one other. 631 of them were
  route-stage pads. The rest have two causes. The answer registers sit deep behind their clock
  gates, so lane 1's answer launched 49 ps before its capture in R1::

    u_lane1/u_table.tbl_rdata[82]/CLK (early)            310.7
    QN, INVx1, output1698 (BUFx2)                        370.7
    g_lane_bus[1].u_answer.first_q[82]/CLK (late)        359.8
    uncertainty 8.0, CRPR -10.5, hold 4.5                361.9   slack 8.8

  and the two stages of each retimer hang on different gates, whose
  subtrees differ by up to 30 ps. The answer registers now lead 20 ps, and
  the answer path keeps 27.6 ps in flat timing in run PH3. The hop is not
  fixed: both stages get the same lead, and in PH3 it took 223 buffers (PH2
  had 58 other buffers in all).

Tree-stage trials at the top
----------------------------

Each try rebuilt the top's tree on the placement of run PH1 and counted the
stream inputs under the 5 ps margin at FF before repair, with the answer and
command leads as above. Offsets are of the lanes' flops from the top's mean
at FF, estimated on placement wires.

.. list-table::
   :header-rows: 1

   * - lags (lanes, merge)
     - lane offsets 0 / 1 / 2 / 3 (ps)
     - stream inputs under margin
   * - 45, 55 (release 1.0, no register leads)
     - +31.8 / +20.9 / +24.5 / +34.6
     - 1,008
   * - 25, 35
     - +17.9 / +7.8 / +8.4 / +19.2
     - 114
   * - 20, 35
     - +16.0 / +3.3 / +2.9 / +13.0
     - 286
   * - 15, 30
     - +8.3 / +3.8 / +13.1 / +23.6
     - 311
   * - 30, 40
     - +30.1 / +21.0 / +13.3 / +23.8
     - 916
   * - per lane 15 / 25 / 25 / 15, merge 30
     - +11.9 / +6.7 / +13.2 / +16.6
     - 281

With the lags of 25 and 35 ps the flow's tree stage then repaired 522
stream inputs, not 114. The count's session took ``lane_rst_n_q[0]`` as
the reference register (early arrival 299.2 ps), while a session on the
repaired database takes a leading answer register (281.5 ps), which asks
about 18 ps more of every stream input. We have not shown which of the two
the repair itself used. A misspelt pattern stops the tree stage, as it must::

  Error: cts.tcl, 6 cts setup: no register matches g_lane_bus*.u_answr.first_q*

Results
-------

Run PH1 is commit ``2223a14`` (route-stage repair), PH2 commit ``e582931``
(the top's clock leads, on the partitions of PH1), PH3 commit ``dc30fb5``
(budgets, every level rebuilt). PH1 and PH2's top were built on 4 threads,
the rest on 6.

.. list-table:: Hold buffers of the routed layouts
   :header-rows: 1

   * - group
     - PH0 (R1)
     - PH1
     - PH2
     - PH3
   * - lane ``in_*`` / ``tbl_*`` / ``rst_n``
     - 535 / 370 / 2
     - 273 / 195 / 1
     - as PH1
     - 273 / 119 / 1
   * - lane scan input, SRAM pin, other
     - 289, 32, 35
     - 91, 11, 5
     - as PH1
     - 90, 11, 3
   * - lane, all
     - 1,263
     - 576
     - as PH1
     - 497
   * - merge links 0 / 1 / 2 / 3, ``cfg_*``
     - 229 / 431 / 434 / 370, 88
     - 171 / 367 / 418 / 332, 85
     - as PH1
     - 95 / 367 / 190 / 0, 36
   * - merge scan input, other
     - 4,231, 44
     - 3,978, 4
     - as PH1
     - 2,986, 1
   * - merge, all
     - 5,827
     - 5,355
     - as PH1
     - 3,675
   * - top port input (lanes 0 / 1 / 2 / 3)
     - 255 / 5 / 266 / 266
     - 264 / 264 / 264 / 266
     - 237 / 8 / 15 / 262
     - 8 / 152 / 265 / 250
   * - top port output, partition pin
     - 326, 44
     - 0, 0
     - 0, 0
     - 0, 0
   * - top scan input, other
     - 1,357, 839
     - 609, 23
     - 581, 58
     - 680, 246
   * - top, all (and hold ECO cells)
     - 3,358 (21)
     - 1,690 (42)
     - 1,161 (15)
     - 1,601 (29)

Scan-input buffers fell with the route-stage pads, and the merge's fell again
in PH3 (3,978 to 2,986) when its tree was built anew under the new budgets;
we have not traced that second step.

.. list-table:: Sign-off figures (``--only timing,placement``; R1 whole)
   :header-rows: 1

   * - level, run
     - placed cells
     - cell area (um2)
     - routed utilization
     - setup / hold (ps)
   * - lane R1
     - 31,330
     - 4,818.1
     - 46.68%
     - +35.0 / +12.3
   * - lane PH1
     - 30,643
     - 4,763.0
     - 46.47%
     - +37.0 / +8.0
   * - lane PH3
     - 30,583
     - 4,758.1
     - 46.45%
     - +34.6 / +7.4
   * - merge R1
     - 36,926
     - 6,785.5
     - 54.70%
     - +30.3 / +3.0
   * - merge PH1
     - 36,454
     - 6,746.7
     - 54.39%
     - +29.5 / +2.0
   * - merge PH3
     - 34,729
     - 6,624.5
     - 53.41%
     - +27.0 / +2.2
   * - top R1
     - 14,575
     - 2,087.5
     - 78.96%
     - +33.0 / +7.8
   * - top PH3
     - 12,854
     - 1,979.4
     - 78.89%
     - +45.1 / +8.1

The lane's port register skew is 7.9 ps and the top's 21.4 ps (9.4 in R1),
within 30. The top's mean ``clk`` arrival rose from 331.5 to 363.8 ps at FF
and from 558.8 to 615.0 ps at SS (doc/integration.rst).

.. list-table:: Flat timing, ``make flat-timing`` on the sign-off runs of PH3
   :header-rows: 1

   * - mode
     - setup at SS (ps)
     - hold at FF (ps)
   * - func
     - +34.6 (R1 +33.0)
     - +2.2 (R1 +1.9)
   * - shift
     - +593.5 (R1 +606.3)
     - +2.2 (R1 +1.9)

The partitions' mean latencies at the top span 22.2 ps at SS and 19.6 ps at
FF (``make clock-report``, at most 50).

Against the aim of half of R1's hold buffers, the lane (497, at most 631) and
the top (1,601 and 29 ECO cells, at most 1,679) meet it and the merge
(3,675, at most 2,913) does not. Most of the merge's rest is on scan inputs.
Its routed utilization is 53.4%, not within one point of 50%.

Not run and weaknesses
----------------------

- No whole sign-off run at any level: each level of PH3 ran the timing
  group and placement only (SIGNOFF PARTIAL, every check run passed). The
  merge's timing group was run a second time on the same layout for its
  clocks, sdc, constrained and exceptions checks, which passed; the flat
  timing read the parasitics of its first run.
- The budgets are proved by the flat hold timing at FF of PH3 in both modes,
  and that only for this top. The table bus of lane 2 gives 34.9 ps in PH3
  against its 25 ps budget, less than the 15.6 ps the rule keeps for a
  rebuilt level. A top rebuilt on other views can move its lanes by 10 to 20
  ps, as PH2 and PH3 show.
- The top's tree is not balanced by rule but by trial, and the trials were
  judged on placement wires. The same leads gave 1,161 hold buffers in PH2
  and 1,601 in PH3. The retimers' hop from ``first_q`` to ``second_q`` is
  left with 223 buffers.
- The link budgets are below what the flat timing of PH2 allows; links 0 to
  2 keep 652 buffers that higher budgets could remove.
- The lane's stream inputs keep one buffer a bit. The need comes from the
  budget rule itself, and neither a budget nor a lead within 30 ps removes
  it.
- Without the route-stage pads the lane's sign-off hold fell from +12.3 to
  +7.4 ps. The top's hold ECO keeps its 10 ps.
- The top's later stages read the partitions' views only through the
  floorplan's stamp, so new views rebuilt only its floorplan; we removed
  the place stamp by hand to time the top of PH3 on them.
- The flow's own final report of the top of PH3 reads -70.9 ps setup on
  ``rst_n`` into the APB logic; sign-off reads +45.1 ps. R1's flow read
  -5.5 ps on the same kind of path.
- Scan shift, the unknown-output check, the equivalence check and the view
  comparison were not run on these layouts.

Release run
-----------

In the release run R2 (record "Release 1.1 run") the port inputs carry 334 hold
buffers in each lane, 768 in the merge and 337 at the top (R1: 907, 1,552
and 792), the top's outputs none (R1: 326) and its partition pins 35 (R1:
44). The top's other hold buffers fell from 839 to 219, none of them on the
command hop, and flat timing gives +7.1 ps of hold in both modes. The
partitions' mean latencies at the top span 51.5 ps at SS in R2, over the
clock report's 50 ps, so the leads found here no longer balance the top
against the lane's raised-column views.
