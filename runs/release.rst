Release run (run R1)
====================

Run R1 is ``make signoff SIGNOFF_ARGS=--record`` in one command from a clean
clone at commit ``ae2883b``. It builds every level of the base from synthesis
to GDS, runs the whole sign-off of each level, the project's own checks, and
then the ECO revision on the base's routed partitions: both ECO stages, their
equivalence, the whole sign-off of ``prs_lane_eco`` and ``prs_merge_eco``, the
ECO views, the ECO top's GDS and the whole sign-off of ``prs_top_eco``. The
base took about 70 minutes and the ECO revision about 75, with the tools on 6
threads and sign-off on 7 to 11 jobs. Run G4 (commit ``f803f84``) was the
same base one hour earlier on the same machine, followed by the ECO revision
as run E3 (commit ``157f07a``). Between the two commits only the make rules
of the whole sign-off, the crossbar padding option (off) and records
changed: the final DEF of every level came out identical in G4 and R1, and
so did every sign-off figure.

.. list-table:: Verdicts of run R1
   :header-rows: 1

   * - configuration
     - verdict
     - setup / hold (ps)
     - drop VDD / VSS
     - power (TT)
     - cells
   * - ``prs_lane``
     - SIGNOFF PASS, 28 checks
     - +35.0 / +12.3
     - 0.64% / 0.59%
     - 39.3 mW
     - 31,330
   * - ``prs_merge``
     - SIGNOFF PASS, 27 checks
     - +30.3 / +3.0
     - 0.16% / 0.13%
     - 4.87 mW
     - 36,926
   * - ``prs_top``
     - SIGNOFF PASS, 29 checks
     - +33.0 / +7.8
     - 0.73% / 0.81%
     - 163.4 mW
     - 14,575
   * - ``prs_lane_eco``
     - SIGNOFF PASS, 29 checks
     - +35.0 / +12.3
     - 0.64% / 0.59%
     - 39.3 mW
     - 31,335
   * - ``prs_merge_eco``
     - SIGNOFF PASS, 28 checks
     - +30.4 / +3.0
     - 0.16% / 0.13%
     - 4.81 mW
     - 37,010
   * - ``prs_top_eco``
     - SIGNOFF PASS, 30 checks
     - +33.0 / +7.8
     - 0.73% / 0.81%
     - 163.3 mW
     - 14,575

The drop limits are 1.0% in a partition and 1.5% in the top. The top's
cells exclude the partitions. Excerpts of the six reports are in R1/, written
by scripts/report_excerpt.py.

Own checks
----------

.. list-table:: Own checks of run R1, on the base
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass at every level, every chain shifts in order
   * - unknown outputs after reset
     - pass
   * - flat timing
     - pass: func setup +33.0 ps at SS, hold +1.9 ps at FF; shift setup
       +606.3 ps, hold +1.9 ps
   * - clock report
     - pass: the partitions' mean latencies span 26.8 ps at SS and 29.8 ps
       at FF (at most 50)
   * - views against partitions
     - pass: largest difference 1.1 ps (lane) and 0.9 ps (merge)
   * - SRAM power
     - fails: 12 of the lane's 18 SRAMs over their own budget, 22.3 mW per
       lane against 20.4 mW (estimate on placeholder models)
   * - hold buffers
     - counted (table below)

The flat hold slack of +1.9 ps is on a path from lane 1 to the top, from
the lane's table read-data register (``u_table.tbl_rdata[82]``) to the top's
answer register ``g_lane_bus[1].u_answer.first_q[82]``. The top's sign-off,
which times the lane through its view, reads +7.8 ps at its worst endpoint.
The 6 ps between the flat netlist and the view-based timing on this path
were not traced here. They were later found to be an error of the flat
timing loader, which dropped the wires of every net that crosses a
partition edge (view accuracy record, run VA1). With the loader corrected,
the same layouts give flat hold +3.0 ps in both modes, inside the merge,
and partition latency spans of 27.0 and 30.0 ps.

After the command, ``make eco-checks`` (commit ``b33eebd``, now part of
``make signoff``) ran flat timing, the clock report and the SRAM power report
on the ECO revision's sign-off runs, with the same results as on the base:
flat setup +33.0 ps in mode func, hold +1.9 ps in both modes, partition
latency spans of 26.8 and 29.8 ps, and the same 12 SRAMs over budget. Scan
shift and the unknown-output check were not run on the ECO revision, since
neither ECO adds a register. The ECO views lie within 1.1 ps of the ECO
partitions' own timing.

Closure classes, before and after
---------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - run F2
     - run R1
   * - top static drop, VDD / VSS
     - 2.00% / 1.50% (fail)
     - 0.73% / 0.81% (limit 1.5%)
   * - global-route overflow, lane / merge / top
     - 86 / 12 / 31
     - 80 / 16 / 0 (see below)
   * - span of partition latencies at the top, SS / FF
     - 73.3 / 52.3 ps (fail)
     - 26.8 / 29.8 ps (at most 50)
   * - views against the partitions' own timing
     - not compared, timed without wires
     - within 1.1 ps at SS, TT and FF
   * - hold buffers, lane / merge / top
     - 1,191 / 8,402 / 1,747
     - 1,263 / 5,827 / 3,358, and 21 hold ECO cells at the top
   * - top hold at FF
     - +4.7 ps
     - +7.8 ps (G1: -5.1 ps)
   * - ECO cells, lane / merge
     - not built
     - 6 / 84 added plus moved, at most 150
   * - SRAM power per lane
     - 24.1 mW
     - 22.3 mW against 20.4 mW (estimate)

Hold buffers by endpoint at the final layouts of run R1, from ``make
hold-buffers``:

.. list-table::
   :header-rows: 1

   * - endpoint
     - lane
     - merge
     - top
   * - port input
     - 907
     - 1,552
     - 792
   * - scan input
     - 289
     - 4,231
     - 1,357
   * - SRAM pin
     - 32
     - 0
     - 0
   * - partition pin
     - 0
     - 0
     - 44
   * - port output
     - 0
     - 0
     - 326
   * - other
     - 35
     - 44
     - 839
   * - all
     - 1,263
     - 5,827
     - 3,358

Global-route overflow
---------------------

The lane (80) and the merge (16) still start detailed routing from overflow,
which the router clears. The merge's cause and two padding tries (runs X1
and X2: 11 and 5) are in the merge overflow record. At the top the first
global route ended with no overflow (the router's own table: total
congestion 0), and the incremental routes after design and timing repair left
no congestion report. The flow's report script counts a missing report as
zero overflow, which is a weakness: it reads the router's absence of a
report, not a count. A fresh global route of the same stage database in a
session of its own (4 threads) gave one gcell edge one track over on M3,
with free tracks left::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  Total          7030110        731318           10.40%             0 /  1 /  1

So the top's overflow before detailed routing is 0 by the flow's route and 1
by an independent route of the same netlist.

What was not run
----------------

- Scan shift and the unknown-output check on the ECO revision.
- The DRC deck on the whole die at any level: sign-off runs it on the
  windows it draws.
- The hand-off views were not part of this command; they were built after
  it from the same layouts (see the hand-off record).
