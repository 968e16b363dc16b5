Release 1.2 run (run R3)
========================

Run R3 is ``make signoff SIGNOFF_ARGS=--record`` in one command from a clean
clone at commit ``36cdc93``, with an empty build folder, followed by ``make
handoff handoff-check`` on its build (run HO5). It builds every level of the
base from synthesis to GDS, runs the whole sign-off of each level and the
project's own checks, then the ECO revision on the base's routed partitions
and its sign-off. The tools ran on 6 threads and sign-off on 4 to 11 jobs.
The base and its own checks took 90 minutes and the ECO revision 101, 191
minutes in all. The command exits with an error (status 2), since the SRAM
power report fails at both revisions (below).

Release 1.2 changes no RTL, no function and no bench. It makes the hand-off
what the chip reads:

- every timing view is timed at the clock transition that its parent
  delivers, and times a gate's inputs on one signal one by one as sign-off
  does (records Clock views and block lags, Hand-off timing model);
- the top's tree lags each partition by what ``flow/block_lags.py``
  computes before the tree stage from the partition's view and its own
  clock report, in place of lags found by trial;
- a port that needs hold takes a delay cell as its port buffer in place of
  a buffer and a hold buffer behind it (Port buffers record);
- the lane's global-route repair changes only cells of failing paths (Lane
  setup margin record);
- the ECO revision's scan shift is simulated through every chain, the
  pictures show every level's cells and wiring, and flat timing sorts the
  drivers that it reads without a net (Hand-over record).

Run K1 (Release 1.2 candidate record) built the same flow at commit
``ed514de``; between ``ed514de`` and ``36cdc93`` only records changed. R3
gives K1's figures at every level of the base to the last digit, K1's top
having been built with 4 threads and R3's with 6.

Verdicts
--------

.. list-table:: Verdicts of run R3
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - drop
     - power (TT)
     - cells
   * - ``prs_lane``
     - SIGNOFF PASS, 28 checks
     - +44.2 / +2.7
     - 0.57%
     - 38.8 mW
     - 29,556
   * - ``prs_merge``
     - SIGNOFF PASS, 27 checks
     - +33.2 / +4.0
     - 0.41%
     - 4.91 mW
     - 31,691
   * - ``prs_top``
     - SIGNOFF PASS, 29 checks
     - +80.5 / +10.1
     - 1.03%
     - 161.5 mW
     - 11,424
   * - ``prs_lane_eco``
     - SIGNOFF PASS, 29 checks
     - +44.2 / +2.6
     - 0.57%
     - 38.8 mW
     - 29,561
   * - ``prs_merge_eco``
     - SIGNOFF PASS, 28 checks
     - +33.5 / +4.0
     - 0.41%
     - 4.85 mW
     - 31,775
   * - ``prs_top_eco``
     - SIGNOFF PASS, 30 checks
     - +80.5 / +10.1
     - 1.03%
     - 161.4 mW
     - 11,424

The drop is sign-off's larger static drop of the two rails, against 1.0% in
a partition and 1.5% in the top. The top's VSS drop rose from 0.80% in R2
to 1.03%, at a clock buffer of its larger tree (``clkbuf_5_0_0_clk``). The top's cells exclude the partitions,
and its power is the block's. Excerpts of the six reports are in R3/,
written by scripts/report_excerpt.py. The figures that ``--record`` wrote
are in runs/signoff.csv.

Before and after, by level
--------------------------

Before is run R2 (release 1.1), after is run R3. Cells exclude macros,
partitions, taps and fill. Slacks are sign-off's, setup at SS and hold at
FF. Utilization is detailed placement's at the route stage. Power is
sign-off's at TT on the workload. Overflow is the router's gcell grid after
the global-route stage.

.. list-table::
   :header-rows: 1

   * - figure
     - lane R2
     - lane R3
     - merge R2
     - merge R3
     - top R2
     - top R3
   * - placed cells
     - 29,946
     - 29,556
     - 32,280
     - 31,691
     - 11,662
     - 11,424
   * - cell area (um2)
     - 4,718.4
     - 4,670.3
     - 6,424.3
     - 6,373.4
     - 1,847.1
     - 1,832.9
   * - routed utilization
     - 46.5%
     - 46.3%
     - 51.8%
     - 51.4%
     - 79.0%
     - 79.0%
   * - power at TT (mW)
     - 38.81
     - 38.79
     - 4.88
     - 4.91
     - 161.3 (block)
     - 161.5 (block)
   * - setup / hold (ps)
     - +22.3 / +3.7
     - +44.2 / +2.7
     - +33.8 / +4.6
     - +33.2 / +4.0
     - +38.5 / +10.0
     - +80.5 / +10.1
   * - global-route overflow
     - 13
     - 23 (M6)
     - 15
     - 14
     - 0
     - 0
   * - hold buffers
     - 346
     - 41
     - 784
     - 17
     - 595 + 3 ECO
     - 190 + 1 ECO

The block places 161,339 cells against 163,726 in R2, and 371 hold buffers
against 2,763 (the top's hold ECO cells aside). The lane's hold slack is
the thinnest of the block, +2.7 ps on a stream input behind a delay cell
(+3.7 ps in R2).

Cells by kind
-------------

``make hold-buffers`` on the final layouts of R2 and R3. Cells exclude
macros, taps and fill. R2's lane and merge are those of the baseline
rebuild at commit ``d45c967``, which gave R2's layouts and sign-off figures
to the last digit; R2's top is its own, except its setup and electrical
repair, which that count did not hold, so run B4's (R2's partitions, the
top with tried lags) stand beside R3's.

.. list-table::
   :header-rows: 1

   * - kind
     - lane R2 / R3
     - merge R2 / R3
     - top R2 / R3
   * - cells
     - 29,946 / 29,556
     - 32,280 / 31,691
     - 11,662 / 11,424
   * - hold buffers
     - 346 / 41
     - 784 / 17
     - 595 / 190
   * - port buffers (of these delay cells)
     - 1,129 / 1,129 (361)
     - 3,055 / 3,055 (710)
     - 1,747 / 1,747 (977)
   * - setup repair
     - 2,438 / 2,340
     - 1,934 / 2,108
     - 2,273 (B4) / 2,283
   * - electrical repair
     - 4 / 5
     - 23 / 28
     - 495 (B4) / 460
   * - clock tree
     - 218 / 218
     - 572 / 572
     - 307 / 502
   * - ties
     - 71 / 71
     - 0 / 0
     - 6 / 6

Every port keeps one buffer, since sign-off's electrical check asks for a
buffer or pad at every digital port; 3,131 of the block's 9,318 port buffers
are now delay cells. The top's clock tree has 502 cells against 307
in R2: the builder's tree against the computed lags (Release 1.2 candidate
record). The merge has 2 scan delay cells besides, and R3's top 8 and its
hold ECO cell. No added cell serves no path at any level.

Clock balance at the top
------------------------

``flow/block_lags.py`` computed the lags at the top's tree stage from the
partitions' views and clock reports of this run:

.. code-block:: text

   block lags: prs_lane view 323.8 ps, flop mean 297.1 ps, aim 0.0 ps, lag 26.7 ps
   block lags: prs_merge view 291.6 ps, flop mean 267.7 ps, aim 0.0 ps, lag 23.9 ps

The view figure is the rising ``max_clock_tree_path`` of the WC view at
zero slew, the entry that the tree builder reads; at BC it is 197.6 ps
(lane) and 172.0 ps (merge), against flop means of 182.3 and 156.9 ps at
FF. The difference is the partitions' spread from the mean flop to the
latest one (Clock views and block lags record). Release 1.1's top (R2)
lagged every lane 25 ps and the merge 35 ps; run B4 (tried) lagged the
lanes 27, 30, 26 and 22 ps and the merge 25 ps.

.. list-table:: Mean ``clk`` latency of the flops at the top (ps)
   :header-rows: 1

   * - sinks
     - R2, SS
     - R3, SS
     - R3, FF
   * - the top's own flops
     - 585.9
     - 581.4
     - 334.3
   * - ``u_lane0`` / ``u_lane1`` / ``u_lane2`` / ``u_lane3``
     - 546.7 / 541.6 / 557.6 / 564.1
     - 555.6 / 557.3 / 553.4 / 572.6
     - 328.7 / 327.3 / 328.3 / 341.8
   * - ``u_merge``
     - 593.1
     - 566.5
     - 325.3
   * - span (at most 50)
     - 51.5 (fail)
     - 28.0
     - 16.6

The ECO revision's top spans 28.1 ps at SS and 16.4 ps at FF. B4 spanned 30.3 ps at SS and 10.9 ps at FF. Lane 3 lands
about 17 ps after the other lanes at SS and 13 ps at FF, with the same lag,
which is where the builder put its pin. The tree builder's answer to a lag is not stable: in
run K0 (Release 1.2 candidate record) lags within 0.8 ps of these gave a
span of 50.1 ps and a failing flat setup. R3's tree is sound, and the clock
report and flat timing stay the guard for any later build.

ECO revision on the new base
----------------------------

Both ECO stages ran by script on R3's routed partitions. The lane's added 6
cells and removed one register bit, as in R2. The merge's added 84 cells;
the stage resized 26 to another threshold, of which sign-off counts 24 as
resized against the base (R2: 84 and 26), against at most 150 each. Both
passed the frozen check against the new base (ports, pins, pin order,
outline, clock tree and placement) and were proved equal to the patched RTL
with the scan enable at 0. The ECO top is the base top's layout timed
against the ECO partitions' views. Endpoint slack of the changed logic,
from the sign-off timing tables (``make eco-prs_lane-slack``, ``make
eco-prs_merge-slack``), in ps:

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup SS, base
     - setup SS, ECO
     - hold FF, base
     - hold FF, ECO
   * - lane status 0 / 1
     - 103.3 / 94.0
     - 73.9 / 63.9
     - 46.0 / 38.3
     - 58.6 / 49.2
   * - lane status 2 (added by the ECO)
     - none
     - 502.6
     - none
     - 72.7
   * - lane done
     - 111.7
     - 74.5
     - 47.4
     - 62.4
   * - lane context write
     - 82.7
     - 81.4
     - 50.0
     - 53.9
   * - lane offset update
     - 62.9
     - 62.9
     - 47.1
     - 47.1
   * - whole lane
     - 44.2
     - 44.2
     - 2.7
     - 2.6
   * - merge grant
     - 280.3
     - 131.3
     - 82.7
     - 83.1
   * - merge tenant
     - 140.9
     - 37.6
     - 63.1
     - 63.0
   * - merge entry select
     - 184.3
     - 40.4
     - 62.6
     - 62.7
   * - whole merge
     - 33.2
     - 33.5
     - 4.0
     - 4.0

The offset-update stage, the lane's worst path in R2 (22.3 ps), now meets
with 62.9 ps. The merge's tenant register is the ECO's tightest end, 37.6
ps, which is also the worst setup of flat timing on the ECO revision. The
bench's slowest port runs at 299.5 Mpps in every ECO configuration.

Own checks
----------

.. list-table:: Own checks of run R3, on the base
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass at every level, every chain shifts in order
   * - unknown outputs after reset
     - pass: 11,911 edges judged, none with an unknown output
   * - flat timing
     - pass: func setup +44.2 ps at SS, hold +4.0 ps at FF; shift setup
       +582.7 ps, hold +4.0 ps
   * - clock report
     - pass: the partitions' mean latencies span 28.0 ps at SS and 16.6 ps
       at FF (at most 50)
   * - views against partitions
     - pass: largest difference 0.8 ps (lane) and 0.9 ps (merge)
   * - views at the top against flat timing
     - pass: setup at most 0.1 ps optimistic at SS, hold at most 1.2 ps at
       FF (at most 5)
   * - SRAM power
     - fails: 12 of the lane's 18 SRAMs over their own budget, 22.3 mW per
       lane against 20.4 mW, 64.0 mW at line rate (estimate on placeholder
       models)
   * - hold buffers
     - counted (tables above), no added cell serves no path

On the ECO revision (``make eco-checks``) flat timing passes with func
setup +37.6 ps and hold +4.0 ps, shift +582.7 and +4.0 ps; the clock report
passes with a span of 28.1 ps at SS and 16.4 ps at FF; the SRAM power report
fails with the same 12 SRAMs (22.3 mW per lane); and the scan shift
simulation (``make eco-scan-sim``) passes through every chain of every
level, as on the base. The ECO partitions' views match their partitions
within 0.8 ps (lane) and 0.9 ps (merge).

The items of the release, before and after
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - before (R2)
     - after (R3)
     - record
   * - views timed at the parent's clock transition
     - ideal clock pin; the lane's view 40.6 ps above its real latency rise
     - lane 17.3 / 12.6 / 10.4 ps, merge 14.3 / 10.1 / 8.2 ps, top ``clk``
       51.4 / 33.5 / 23.5 ps at WC / TC / BC; the view's latest arrival
       equals the partition's latest flop within 0.1 ps
     - Clock views and block lags
   * - lags computed
     - 25 ps each lane, 35 ps merge (tried); span 51.5 / 32.5 ps
     - 26.7 ps each lane, 23.9 ps merge (computed); span 28.0 / 16.6 ps
     - Clock views and block lags; this record
   * - the top's model within 5 ps
     - ``make handoff-check`` failed: ``apb_paddr[2]`` hold -19.8 ps at SS,
       ``scan_out[0..2]`` setup -5.0 to -5.3 ps
     - ``make handoff-check`` passes on both revisions at every corner:
       at most -4.5 ps, ``apb_paddr[2]`` hold -2.0 ps at SS,
       ``scan_out[0..2]`` setup -3.9 to -4.3 ps, at most 2.7 ps optimistic
     - Hand-off timing model; this record
   * - port buffers
     - 9,318 port buffers and 2,763 hold buffers in the block; merge 51.8%
     - 9,318 port buffers (3,131 of them delay cells) and 371 hold buffers;
       merge 51.4%
     - Port buffers
   * - the lane's setup
     - +22.3 ps on the offset-update stage
     - +44.2 ps
     - Lane setup margin
   * - both revisions handed over alike
     - the ECO revision's scan shift not simulated
     - simulated through every chain of every level in R3, and passes
     - Hand-over

Global-route overflow
---------------------

The lane overflows by 23 gcell edges, all on M6 at the header columns (13
in R2), and the merge by 14 (15 in R2); detailed routing clears both with
no violation. The top has none.

Hand-off
--------

Run HO5 is ``make handoff handoff-check`` on R3's build, from the same
clone, in 20 minutes. ``make handoff`` collected both revisions, 36 files
each, with every layout, GDS and view matched to what its sign-off run read
and each level's scan chain file from the walk of ``make scan-sim`` (base)
and ``make eco-scan-sim`` (ECO). ``make handoff-check`` passes on both
revisions, in both modes, at every corner, and exits with status 0::

  handoff check base func SS: view -4.5 ps (setup vec_data[401]), constraints +0.0 ps (every port equal), at most 5; netlist against sign-off +0.00 ps on 3447 port slacks; not compared in the view: presetn rst_n; pass
  handoff check base func TT: view -3.4 ps (setup vec_data[490]), constraints -3.4 ps (setup port0_bytes[1]), at most 5; netlist against sign-off +0.00 ps on 3445 port slacks; not compared in the view: presetn rst_n; pass
  handoff check base func FF: view -3.4 ps (setup scan_out[0]), constraints -2.4 ps (setup port0_bytes[0]), at most 5; netlist against sign-off +0.00 ps on 3441 port slacks; not compared in the view: presetn rst_n; pass
  handoff check eco func SS: view -4.5 ps (setup vec_data[191]), constraints +0.0 ps (every port equal), at most 5; netlist against sign-off +0.00 ps on 3447 port slacks; not compared in the view: presetn rst_n; pass
  handoff check eco func TT: view -3.4 ps (setup vec_data[489]), constraints -3.4 ps (setup port0_bytes[0]), at most 5; netlist against sign-off +0.00 ps on 3445 port slacks; not compared in the view: presetn rst_n; pass
  handoff check eco func FF: view -3.4 ps (setup scan_out[0]), constraints -2.4 ps (setup port0_bytes[1]), at most 5; netlist against sign-off +0.00 ps on 3441 port slacks; not compared in the view: presetn rst_n; pass

Mode shift gives mode func's figures at every corner of both revisions,
and the scan part of the check passes on both. By port group, from ``make
handoff-groups`` on HO5's tables: the range of the difference against the
netlist session (session less netlist, in ps; negative is pessimistic) over
SS, TT and FF in both modes, with the corner of each end. The ECO revision
gives the same ranges to 0.1 ps.

.. list-table:: Hand-off check by port group, base revision, run HO5 (ps)
   :header-rows: 1

   * - group
     - ports
     - view, setup
     - view, hold
     - delivered SDC, setup / hold
   * - APB inputs (``apb_paddr``, ``penable``, ``psel``, ``pwdata``,
       ``pwrite``)
     - 49
     - +0.3 (FF) to +1.4 (SS)
     - -2.0 (SS) to -0.7 (FF)
     - -0.8 to 0.0 / 0.0 to +1.0
   * - APB outputs (``apb_prdata``, ``pready``, ``pslverr``)
     - 34
     - -2.5 (SS) to -0.8 (FF)
     - +0.1 (TT) to +1.2 (SS)
     - 0.0 to +0.8 / -1.0 to 0.0
   * - stream inputs (``portN_valid``, ``data``, ``last``, ``bytes``,
       ``tenant``)
     - 1,068
     - +1.9 (FF) to +2.6 (SS)
     - -3.4 (SS) to -2.4 (FF)
     - -3.4 to 0.0 / 0.0 to +2.4
   * - ``portN_ready``
     - 4
     - -4.1 (SS) to -3.1 (FF)
     - +1.5 (TT) to +2.6 (SS)
     - 0.0 to +3.4 / -2.4 to 0.0
   * - vector outputs (``vec_data``, ``vec_meta``, ``vec_valid``)
     - 577
     - -4.5 (SS) to -2.8 (TT)
     - +1.7 (FF) to +2.7 (SS)
     - 0.0 to +3.4 / -2.4 to 0.0
   * - ``vec_credit``
     - 1
     - +2.0 (FF) to +2.6 (SS)
     - -3.3 (SS) to -2.4 (FF)
     - -3.4 to 0.0 / 0.0 to +2.4
   * - ``scan_in``
     - 5
     - +0.5 (FF) to +2.7 (SS)
     - -3.5 (SS) to -0.8 (FF)
     - -3.4 to 0.0 / 0.0 to +2.4
   * - ``scan_out``
     - 5
     - -4.3 (SS) to -1.1 (FF)
     - +0.5 (FF) to +2.5 (SS)
     - 0.0 to +3.4 / -2.4 to 0.0
   * - resets (``rst_n``, ``presetn``)
     - 2
     - not compared
     - not compared
     - -3.4 to 0.0 / none

The view is pessimistic on output setup and input hold by up to 4.5 ps and
optimistic on input setup and output hold by at most 2.7 ps (``scan_in[1]``
setup at SS; 2.3 ps at TT on ``vec_meta[60]`` hold and 2.1 ps at FF on
``vec_meta[32]`` hold), against 3.0 ps in HO3. ``apb_paddr[2]`` hold is read
-2.0, -1.1 and -0.9 ps at SS, TT and FF (-19.8, -11.3 and -5.9 ps in
HO3), and ``scan_out[0]`` to ``scan_out[2]`` setup -3.9 to -4.3 ps at SS
(-5.0 to -5.3 ps in HO3). ``apb_paddr[0]``, ``apb_paddr[1]``, ``scan_en``
and ``test_mode`` are untimed in every session, since they reach no
register in function. The resets' bound is left out of the view's
comparison, as in every hand-off (integration notes, Resets).

What was not run
----------------

- The DRC deck on the whole die at any level: sign-off runs it on the
  windows it draws.
- The unknown-output check on the ECO revision, which adds no register.
