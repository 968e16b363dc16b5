Closure pass (run G1)
=====================

Run G1 is the first ``make signoff`` in one command from a clean checkout:
commit ``67ee807``, with ``SIGNOFF_ARGS=--record``, from synthesis of every
level to GDS, the whole sign-off run of each level and the project's own
checks. It took about two hours. The RTL is the frozen RTL of commit
``8b155fb`` with one later change, the header bank reads of commit
``c0e35db``, whose reason is the SRAM power report (see sram_power.rst).

.. list-table:: Verdicts of run G1
   :header-rows: 1

   * - level
     - verdict
     - setup / hold slack
     - drop (VDD / VSS)
     - power (TT, workload)
   * - ``prs_lane``
     - SIGNOFF PASS
     - +35.0 / +12.3 ps
     - 0.64% / 0.59% (limit 1.0%)
     - 39.3 mW
   * - ``prs_merge``
     - SIGNOFF PASS
     - +30.3 / +3.0 ps
     - 0.16% / 0.13% (limit 1.0%)
     - 4.87 mW
   * - ``prs_top``
     - SIGNOFF FAIL, on slack alone
     - +37.4 / -5.1 ps
     - 0.73% / 0.81% (limit 1.5%)
     - 163.3 mW

The top passes 28 checks, DRC, LVS and levels among them. The one failure is
hold at FF on two endpoints, in both modes::

  fail hold/func/FF: -0.005138 ns (at least 0), u_merge_answer.second_q[20]$_DFF_P_/QN
        to g_lane_bus[2].u_answer.second_q[3]$_DFF_P_/SI; 2 of 10152 endpoints miss, by 0.006319 ns in all

Both are scan-input paths between the top's retiming registers. Excerpts of
the three reports are in G1/.

Run G2 tried the top again on the partitions of G1, with hold repaired 15 ps
inside the limit at the tree stage instead of 5 ps: routing had taken 8.3 ps
of the top's hold from the tree stage to the final layout (+7.2 ps to
-1.1 ps in the flow's own figures), and sign-off's extraction about 4 ps
more. Hold repair then added 2,247 buffers against 1,625, global routing
overflowed by 298, and detailed routing ended with 220 violations, whose
shorts stopped the extraction::

  [ERROR RCX-0577] 47 faults of the layout; no parasitics are kept.

The margin went back to 5 ps, and the top of run G1 stays the routed top.

Run G3 (commit ``af83912``) adds a hold ECO stage to the top's flow, between
routing and the final report, on the routed database of run G1's top (routed
again at that commit, with the same result: overflow 71, flow hold -1.1 ps).
The stage extracts the routed layout, reads the result into each corner, and
puts one delay cell (BUFx2) ahead of every endpoint under 10 ps at the fast
corner whose setup slack leaves room. Each cell takes the nearest filler gap
wide enough, the rows are legalized with every other cell locked, and only
the touched nets are routed again. The 10 ps cover the 4.0 ps by which the
sign-off read the top's worst hold below the flow's own extraction in run G1.

::

  HOLD ECO before: 36 endpoints under 10 ps
  HOLD ECO cells added 36, start cells moved 0 (fillers included)
  HOLD ECO after: 0 endpoints under 10 ps
  worst hold 10.0 setup -14.8

.. list-table:: The top before and after the hold ECO
   :header-rows: 1

   * - figure
     - G1
     - G3
   * - sign-off setup / hold (ps)
     - +37.4 / -5.1
     - +37.1 / +6.5
   * - flow hold, extracted (ps)
     - -1.1
     - +10.0
   * - cells added, nets routed again, router violations
     -
     - 36, 71, 0
   * - sign-off verdict
     - FAIL (hold)
     - PASS, 30 checks
   * - power (mW)
     - 163.3
     - 163.3

With G3's top, every level of the base has SIGNOFF PASS: the lane and the
merge of run G1 and the top of run G3, which was made against the views of
G1's partitions. The own checks were not run again on G3's top; they run on
the release run's layouts.

Top static drop
---------------

The drop analysis feeds each lane's 41 mW in at one point on the lane's
centre line (x = 161.46 um in the top), on the M6 strap nearest the lane's
centre. In run F2 the nearest VDD strap of M7 stood 1.5 um from that point
and the nearest VSS strap 0.2 um, which is why VDD dropped 2.00% and VSS
1.50%. Note that the solver gives M6 to M9 about the same sheet resistance
(0.38 to 0.40 ohm), so M8 and M9 are no thicker than the lanes' own straps.

We ran the solver's own setup on the top's floorplan with different grids,
about two minutes each, with the lanes' power of run F2:

.. list-table:: Drop on the floorplan, VDD / VSS
   :header-rows: 1

   * - grid and bumps
     - drop
   * - run F2
     - 2.00% / 1.50%
   * - M7 pairs at 0.8 um spacing over x 150 to 171, one pair straddling the
       centre line
     - 1.04% / 1.51%
   * - and one M9 pair and one bump column of each rail straddling the line
     - 0.99% / 1.21%
   * - M7 at the layer's narrow spacing (0.072 um) from x 150 to 186
     - 0.59% / 0.69%
   * - the same at 0.2 um spacing
     - 0.90% / 1.17%
   * - six narrow-spaced pairs west of the line only (x 155 to 162), channels
       beside the middle row 11.9 um
     - 0.76% / 0.85%

M7 takes no strap wider than 0.544 um (the layer's width table), so wider
straps were no option. Bump rows moved by half a pitch made VDD worse, and
bumps whose pads reached past the die edge were taken out of the plan. The
grid of run G1 has the last row of the table: the dense pairs stand west of
the line and east of the last reserved band, where no signal climbs, and the
table pins of the lane start 1.5 um east of the line. On the routed top the
sign-off gives 0.73% and 0.81% at lane 0, and with the lane's own 0.64% and
0.59% a rail drops at most 1.40% of the 2.5% allowed.

Global-route overflow
---------------------

.. list-table:: Overflow before detailed routing
   :header-rows: 1

   * - level
     - F2
     - tries
     - G1
   * - lane
     - 86
     - rows 4 um from the macros' pin sides: 47; 6 um: 89; table pins in the
       channel west of the field table: 56, with setup at -38.9 ps at global
       route
     - 80
   * - merge
     - 12
     - none
     - 16
   * - top
     - 31
     - platform adjustment of 0.25: 2,340; 0.10 with the dense M7: 179; M5
       straps out of the table buses' turn and wider channels: 4
     - 71

The lane's overflow sits over the field table and the first tree column at
their read-data pins (x 110 to 150, y 0 to 37). Over a macro M6 is the only
horizontal layer, and the key and the table's data cross there to the tree
channel. The 4 um row halo of run G1 halved it, but the lane's RTL change
for the header reads moved it back to 80. The merge's congestion map puts its
overflow on the crossbar's decoded selects (nets of 17 to 31 pins at merge
x 97 to 111, y 34 to 42), which could be spread by a lower placement density
there; that was not tried. At the top, the M5 straps' via stacks took M3 and
M4 tracks where the table buses of two lanes run in one channel, so three
straps are left out there (x 147 to 169). The top's horizontal adjustment of
0.10 stays: the routed top of run F2 used 76% of the M4 tracks and 61% of the
M6 tracks in the channel under lane 1 with no violation. In run G1 the
top's overflow rose to 71 with the hold buffers of the balanced tree (3,471
against 1,747 in F2). Detailed routing ended with no violation at every
level, but no level started from zero overflow, so this stays open.

Views and the top's clock balance
---------------------------------

The partitions' views were timed with no wires at all, since the extraction
never reached the timer (partition_views.rst, run V1). They now read the
SPEF of the partition's own sign-off run at each corner, so make signoff
runs the partitions' sign-off before the views and the top. The top's tree
lags the lanes' clock pins by 45 ps and the merge's by 55 ps against the
latest arrival that the views give.

.. list-table:: Clock report at the top
   :header-rows: 1

   * - figure
     - F2
     - G1
   * - span of the partitions' mean latencies, SS
     - 73.3 ps (fail)
     - 21.3 ps (pass)
   * - span at FF
     - 52.3 ps (fail)
     - 22.9 ps (pass)
   * - the top's own flops, mean latency at SS
     - 410 ps
     - 580 ps

The view comparison (``make views-compare``) did not run inside run G1, since
its rule was read before the Liberty copies it needs were defined. Run after
the fix on the same layouts, every view lies within 1.1 ps of its partition
at SS, TT and FF.

Hold buffers
------------

The partitions' link budgets now come from the driving side (hold_budgets.rst,
run H1). The counts of run G1, from ``make hold-buffers``:

.. list-table:: Hold buffers by endpoint, F2 and G1
   :header-rows: 1

   * - endpoint
     - lane F2 / G1
     - merge F2 / G1
     - top F2 / G1
   * - port input
     - 921 / 907
     - 2,516 / 1,552
     - 58 / 440
   * - scan input
     - 163 / 289
     - 5,800 / 4,231
     - 1,084 / 1,587
   * - SRAM pin
     - 58 / 32
     - 0 / 0
     - 0 / 0
   * - other
     - 49 / 35
     - 86 / 44
     - 605 / 1,444
   * - all
     - 1,191 / 1,263
     - 8,402 / 5,827
     - 1,747 / 3,471

The merge's link inputs lost 960 buffers. Most hold buffers are on scan
inputs: the flow leaves the scan enable free, and the chains are stitched by
place before the tree is built, so neighbours on a chain can be clocked 60 ps
apart. Stitching in the order of the tree's arrivals would remove most of
them; it is not built. The block placed 176,018 cells in F2 and 176,793 in
G1 (the lane's four copies, the merge and the top).

ECO headroom
------------

Both ECOs were tried on the routed partitions of run F2 (eco_prs_lane_trial.rst,
eco_prs_merge_trial.rst). The lane's length check needs 6 cells at the leaf,
where the base already carries the compare, and leaves the offset-update
stage's 55.9 ps as it was; the 83.3 ps planned there are not needed. The
merge's arbiter needs 84 cells and threshold swaps of 19 cells on the changed
paths, since the new compare sits in front of the tenant register. Both are
proved equal to their patched RTL. Neither was run on the base of run G1.

SRAM power
----------

The header banks no longer read a group that starts past the received bytes
(sram_power.rst). The kit models give 22.3 mW per lane in run G1 against 24.1
mW in F2 and the budget of 20.4 mW, with 12 of 18 SRAMs over their own
budget. Every remaining access serves the function, and the figures are
estimates on placeholder models.

Own checks
----------

.. list-table:: Own checks of run G1
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - passes at the lane and the merge; the top's netlist was looked for in
       the placement-only top, which make signoff does not build, and the
       check failed to start. Run after the fix on the same layout, every
       chain of the top shifts in order.
   * - unknown outputs after reset
     - pass, 11,911 edges judged
   * - flat timing
     - setup +35.0 ps (func), +467.1 ps (shift); hold fails by 5.1 ps at the
       same two endpoints as the top's sign-off, in both modes
   * - clock report
     - pass at SS and FF (table above)
   * - SRAM power
     - fails, 22.3 mW per lane (estimate)
   * - hold buffers
     - counted (table above)
   * - views against partitions
     - did not run in G1; passes when run after the fix

Not run
-------

- An ECO on the routed top for the two hold endpoints, which is the next
  try: a delay cell on each of the two scan inputs, placed and routed on the
  G1 database.
- A second ``make signoff`` after the fixes of the scan and view rules.
- The ECOs on the base of run G1, and their whole sign-off runs.
