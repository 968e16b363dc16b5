Release 1.1 run (run R2)
========================

Run R2 is ``make signoff SIGNOFF_ARGS=--record`` in one command from a clean
clone at commit ``d7ff021``, with an empty build folder, followed by ``make
handoff handoff-check`` on its build. It builds every level of the base from
synthesis to GDS, runs the whole sign-off of each level and the project's
own checks, then the ECO revision on the base's routed partitions and its
sign-off. The tools ran on 6 threads and sign-off on 4 to 11 jobs. The base
and its own checks took 91 minutes and the ECO revision 110, 201 minutes
in all. The command exits with an error, since two own checks fail at
both revisions (clock report and SRAM power, below).

Release 1.1 changes no RTL and no function. It takes out, at their causes,
cells that the layout added beyond the synthesized netlist (scan order, tie
sharing, port hold and the top's clock leads), and it carries the lane's
raised SRAM columns (run L2) and the merge's M5 straps at twice the pitch
(run X3). Run I1 (integration_i1.rst) was the same flow before the lane's
columns were raised.

Verdicts
--------

.. list-table:: Verdicts of run R2
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - drop VDD / VSS
     - power (TT)
     - cells
   * - ``prs_lane``
     - SIGNOFF PASS, 28 checks
     - +22.3 / +3.7
     - 0.57% / 0.53%
     - 38.8 mW
     - 29,946
   * - ``prs_merge``
     - SIGNOFF PASS, 27 checks
     - +33.8 / +4.6
     - 0.43% / 0.34%
     - 4.88 mW
     - 32,280
   * - ``prs_top``
     - SIGNOFF PASS, 29 checks
     - +38.5 / +10.0
     - 0.78% / 0.80%
     - 161.3 mW
     - 11,662
   * - ``prs_lane_eco``
     - SIGNOFF PASS, 29 checks
     - +22.3 / +3.6
     - 0.57% / 0.53%
     - 38.8 mW
     - 29,951
   * - ``prs_merge_eco``
     - SIGNOFF PASS, 28 checks
     - +34.1 / +4.5
     - 0.43% / 0.34%
     - 4.82 mW
     - 32,364
   * - ``prs_top_eco``
     - SIGNOFF PASS, 30 checks
     - +38.5 / +10.0
     - 0.78% / 0.80%
     - 161.2 mW
     - 11,662

The drop limits are 1.0% in a partition and 1.5% in the top. The top's
cells exclude the partitions, and its power is the block's. Excerpts of the
six reports are in R2/, written by scripts/report_excerpt.py. The figures
that ``--record`` wrote are in runs/signoff.csv.

Before and after, by level
--------------------------

Before is run R1 (release 1.0), after is run R2. Cells exclude macros,
partitions, taps and fill. Slacks are sign-off's, setup at SS and hold at
FF. Utilization is detailed placement's at the final layout. Power is
sign-off's at TT on the workload, an average over a run in which the lanes
parse in 5,615 of 17,550 cycles (SRAM power record). Overflow is the router's
gcell grid after the global-route stage.

.. list-table::
   :header-rows: 1

   * - figure
     - lane R1
     - lane R2
     - merge R1
     - merge R2
     - top R1
     - top R2
   * - placed cells
     - 31,330
     - 29,946
     - 36,926
     - 32,280
     - 14,575
     - 11,662
   * - cell area (um2)
     - 4,818.1
     - 4,718.4
     - 6,785.5
     - 6,424.3
     - 2,087.5
     - 1,847.1
   * - routed utilization
     - 46.7%
     - 46.5%
     - 54.7%
     - 51.8%
     - 79.0%
     - 79.0%
   * - power at TT (mW)
     - 39.30
     - 38.81
     - 4.87
     - 4.88
     - 163.4 (block)
     - 161.3 (block)
   * - setup / hold (ps)
     - +35.0 / +12.3
     - +22.3 / +3.7
     - +30.3 / +3.0
     - +33.8 / +4.6
     - +33.0 / +7.8
     - +38.5 / +10.0
   * - global-route overflow
     - 80
     - 13
     - 16
     - 15
     - 0
     - 0
   * - hold buffers
     - 1,263
     - 346
     - 5,827
     - 784
     - 3,358 + 21 ECO
     - 595 + 3 ECO
   * - tie cells
     - 559
     - 71
     - 0
     - 0
     - 8
     - 6

The block places 163,726 cells against 176,821 in R1, and 2,763 hold
buffers against 14,237. Every level has under half of R1's hold buffers
(aims 631, 2,913 and 1,679). The lane's setup slack fell from +35.0 to
+22.3 ps, on the offset-update stage (``u_window.s5_len_shift[2]`` to
``u_extract.s6_end_offset[2]``), and its hold slack from +12.3 to +3.7 ps,
on a stream input (``in_data[246]``), since the route stage no longer pads
ends that already meet its 5 ps margin. Both stay positive at sign-off.

Classes, before and after
-------------------------

Each class has its own record with its cause and fix. The counts below are
``make hold-buffers`` on the final layouts of R1 and R2.

.. list-table::
   :header-rows: 1

   * - class
     - R1 (lane / merge / top)
     - R2 (lane / merge / top)
     - record
   * - scan-input hold buffers
     - 289 / 4,231 / 1,357
     - 3 / 14 / 4
     - scan_order.rst
   * - tie cells
     - 559 / 0 / 8
     - 71 / 0 / 6
     - tie_cells.rst
   * - port-input hold buffers
     - 907 / 1,552 / 792
     - 334 / 768 / 337
     - port_hold.rst
   * - port-output and partition-pin hold buffers (top)
     - 326 and 44
     - 0 and 35
     - port_hold.rst
   * - the top's other hold buffers
     - 839
     - 219
     - port_hold.rst
   * - setup repair cells (block)
     - 12,899
     - 13,957
     - added_cells.rst
   * - port buffers (block)
     - 9,338
     - 9,318
     - added_cells.rst
   * - added cells that serve no path
     - not counted
     - 0 at every level
     - added_cells.rst

The R1 column of the setup repair row is the rebuilt release 1.0 flow
(added cells record). The lane's setup repair grew from 2,281 to 2,438
cells and the merge's from 1,537 to 1,934. Repair now starts from budgets
that flat timing set and from a tree on which the chains were ordered
again, and setup repair has no target in this release.

The top's 219 other hold buffers serve the answer registers
``u_answer.first_q`` (165) and ``second_q`` (35), ``u_access.answer_q``
(12), ``u_merge_command.first_q`` (5) and ``u_answer.valid_q`` (2). In run
I1 the command bus's hop from ``u_command.first_q`` to ``second_q`` took
552, and in R2 it takes none, with the same settings. The two stages still
hang on different clock gates. The tree that the builder made against the
new lane views clocks the top's own registers about 56 ps later than in
I1, so the hop's need went away by the tree's answer and not by a fix at
its cause. Another build can bring it back.

ECO revision on the new base
----------------------------

Both ECO stages ran by script on R2's routed partitions. The lane's added 6
cells and removed one register bit, and the merge's added 84 cells and
resized 26, against at most 150 each. Both passed the frozen check against
the new base (ports, pins, pin order, outline, clock tree and placement)
and were proved equal to the patched RTL with the scan enable at 0. The
ECO top is the base top's layout timed against the ECO partitions' views.
Endpoint slack of the changed logic, from the sign-off timing tables (``make
eco-prs_lane-slack``, ``make eco-prs_merge-slack``), in ps:

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup SS, base
     - setup SS, ECO
     - hold FF, base
     - hold FF, ECO
   * - lane status 0 / 1
     - 67.2 / 59.5
     - 38.1 / 27.6
     - 46.0 / 37.2
     - 58.5 / 49.2
   * - lane done
     - 73.5
     - 41.1
     - 45.1
     - 57.8
   * - lane offset update
     - 22.3
     - 22.3
     - 47.3
     - 47.3
   * - merge grant
     - 252.2
     - 135.8
     - 86.8
     - 88.2
   * - merge tenant
     - 115.0
     - 34.4
     - 61.5
     - 61.5
   * - merge entry select
     - 161.3
     - 59.3
     - 62.0
     - 62.1

The lane's offset-update stage, which the ECO leaves untouched, is now the
lane's worst setup path at 22.3 ps (49.9 ps in R1). The bench's slowest
port runs at 299.5 Mpps in every ECO configuration.

Own checks
----------

.. list-table:: Own checks of run R2, on the base
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass at every level, every chain shifts in order
   * - unknown outputs after reset
     - pass
   * - flat timing
     - pass: func setup +22.3 ps at SS, hold +7.1 ps at FF; shift setup
       +606.1 ps, hold +7.1 ps
   * - clock report
     - **fails**: the partitions' mean latencies span 51.5 ps at SS (at
       most 50) and 32.5 ps at FF
   * - views against partitions
     - pass: largest difference 1.0 ps (lane) and 0.9 ps (merge)
   * - views at the top against flat timing
     - pass: setup at most 0.1 ps optimistic at SS, hold at most 1.0 ps at
       FF (at most 5)
   * - SRAM power
     - fails: 12 of the lane's 18 SRAMs over their own budget, 22.3 mW per
       lane against 20.4 mW, 64.0 mW at line rate (estimate on placeholder
       models)
   * - hold buffers
     - counted (tables above), no added cell serves no path

On the ECO revision (``make eco-checks``) flat timing gives the base's
figures (func +22.3 / +7.1 ps, shift +606.1 / +7.1 ps), the clock report
fails the same way (51.6 ps at SS, 32.6 ps at FF), and the SRAM power
report fails with the same 12 SRAMs (22.3 mW per lane).

Clock balance at the top
------------------------

The clock report's means at SS, in ps (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - sinks
     - I1
     - R2
   * - the top's own flops
     - 530.2
     - 585.9
   * - ``u_lane0`` / ``u_lane1`` / ``u_lane2`` / ``u_lane3`` flops
     - 522.0 / 509.3 / 501.9 / 515.2
     - 546.7 / 541.6 / 557.6 / 564.1
   * - ``u_merge`` flops
     - 509.8
     - 593.1
   * - span
     - 28.3
     - 51.5 (fail)

The top's flow and settings are the same in I1 and R2. Only the lane's
views changed, with its raised SRAM columns (the lane's own flop mean at SS
went from 288.6 to 297.4 ps). Against them the tree builder made a top tree
about 50 ps deeper (the tree stage's latency at SS from 547.1 to 595.9 ps),
and the merge, given a 35 ps lag, came out after the top's own flops
instead of before them. The lags were found by trial, and the builder's
answer to them is not monotonic (port hold record), so the balance moved
with the views. The limit of 50 ps is the skew that the partitions' port
budgets leave between partitions. Flat timing across the levels, which
times every crossing with the real arrivals, passes with +22.3 ps of setup
and +7.1 ps of hold, so no path misses. The check stays failed, and the
top's balance is listed as open. The cause was traced after the release (top clock balance
record): with the raised columns the lane's clock root sits at its clock
port, so its view, timed from an ideal pin, gained about 40 ps of insertion
while the lane's real latency rose 9 ps.

Global-route overflow
---------------------

The lane overflows by 13 gcell edges (R1: 80) and the merge by 15 (R1:
16) before detailed routing, which clears both. The top has none. The
causes and the three tries at each level are in the lane and merge overflow
records.

Hand-off
--------

``make handoff`` collected both revisions from R2's layouts, 33 files each,
with every layout, GDS and view matched to what its sign-off run read (run
HO3, hand-off record). ``make handoff-check`` fails, as listed. The netlist
session matches sign-off's port slacks to 0.00 ps and the delivered SDC
agrees within 2.6 ps, but the top's own Liberty differs by more than 5 ps
on a few ports::

  handoff check base func SS: view -19.8 ps (hold apb_paddr[2]), constraints +0.0 ps (every port equal), at most 5; netlist against sign-off +0.00 ps on 3430 port slacks; not compared in the view: presetn rst_n; FAIL
  handoff check base func FF: view -5.9 ps (hold apb_paddr[2]), constraints -1.4 ps (setup apb_paddr[11]), at most 5; netlist against sign-off +0.00 ps on 3428 port slacks; not compared in the view: presetn rst_n; FAIL

The hold of ``apb_paddr[2]`` is read pessimistic at every corner, as in
HO2, and at SS only ``scan_out[0]`` to ``scan_out[2]`` lose more than 5 ps
of setup (5.0 to 5.3 ps; 78 outputs in HO2). The view is at most 3.0 ps
optimistic at SS. HO3 ran at ``d7ff021`` and holds no scan chain file, which
the hand-off gives from the release commit on.

What was not run
----------------

- The DRC deck on the whole die at any level: sign-off runs it on the
  windows it draws.
- Scan shift and the unknown-output check on the ECO revision, which adds no
  register.
