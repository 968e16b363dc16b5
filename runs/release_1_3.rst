Release 1.3 candidate: runs R5 and RL6
======================================

Release 1.3 is to be the five-level derivative's first release and the
four-level design at line-rate power and drop. Neither is released: the
five-level top's clock report misses its span limit at FF, its hold
budgets are still under the specification's rule, and the hand-off check
misses by 0.3 ps at FF on the four-level base (signoff/pending). This record
gives the runs as they stand.

What changed since release 1.2 (run R3, commit ``36cdc93``): every sign-off
configuration counts power and drop over the workload's parse window
(commit ``d93f973``); the partitions' M5 straps over the SRAMs stand at
2.7 um (commit ``bca28bf``); both tops' grids add M7 pairs east of the
lanes' centre line and in the table buses' gap, and M9 2.0 um wide in two
sets (commit ``03daa55`` for four levels, ``ed30d74`` for five); the
five-level top's port delay cells aim at 20 ps of hold (``ed30d74``) and its
clock trunk's register chain sizes both stage counts about its estimate
(``1a3caa8``). No RTL, function or bench changed. Why and what each gave is
in runs/drop_line_rate.rst.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - what it gave
   * - R5
     - ``666f50c``, brought to ``282aac5`` (the five-level pending row only)
       while it ran
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, in one
       command, in 175 minutes
     - the four-level design of both revisions, every level as R4 and TW4
       gave it, to the last digit; the ECO top's sign-off and the ECO views'
       comparison failed when the disk filled
   * - R5e
     - ``282aac5``
     - ``make eco-prs_top-signoff eco-views-compare
       SIGNOFF_ARGS=--record``, then ``make eco-checks``, on R5's build
     - the four-level ECO top's sign-off and the ECO views' comparison again
       on the same layouts
   * - RL6
     - ``666f50c``, brought to ``282aac5`` during the five-level top's
       sign-off
     - ``make signoff5 SIGNOFF_ARGS=--record`` from a clean checkout, in one
       command, in 183 minutes
     - the five-level derivative of both revisions; the partitions as RL5
       gave them, the top with the line-rate grid; the top's sign-off failed
       on its old pending row only, and the ECO top's sign-off and the ECO
       views' comparison failed when the disk filled
   * - RL6b, RL6e
     - ``282aac5``
     - ``signoff run signoff/prs_top5.toml --record`` into a folder of its
       own; ``make eco-prs_top5-signoff eco-views-compare`` and ``make
       eco-checks`` with ``VARIANT=5``, on RL6's build
     - the five-level top's and ECO top's sign-off and the ECO views'
       comparison again on the same layouts
   * - HO6
     - ``95b4bd9``
     - ``make handoff handoff-check REVISION=base`` on R5's build
     - the four-level base's hand-off; its check misses at FF (below)

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
     - setup / hold (ps)
     - drop at line rate, VDD / VSS
     - power (mW)
   * - ``prs_lane``
     - R5
     - SIGNOFF PASS, 27 checks
     - +50.4 / +7.9
     - 0.70% / 0.71%
     - 86.4
   * - ``prs_merge``
     - R5
     - SIGNOFF PASS, 26 checks
     - +33.2 / +4.0
     - 0.67% / 0.73%
     - 13.3
   * - ``prs_top``
     - R5
     - SIGNOFF PASS, 28 checks
     - +76.5 / +9.1
     - 1.30% / 1.44%
     - 361.3 (block)
   * - ``prs_lane_eco``
     - R5
     - SIGNOFF PASS, 28 checks
     - +50.4 / +7.9
     - 0.71%
     - 86.3
   * - ``prs_merge_eco``
     - R5
     - SIGNOFF PASS, 27 checks
     - +33.5 / +4.0
     - 0.70%
     - 13.1
   * - ``prs_top_eco``
     - R5e
     - SIGNOFF PASS, 29 checks
     - +76.5 / +9.1
     - 1.28% / 1.44%
     - 361.0 (block)
   * - ``prs_lane5``
     - RL6
     - SIGNOFF PASS, 27 checks
     - +42.4 / +2.9
     - 0.77% / 0.83%
     - 91.0
   * - ``prs_merge``
     - RL6
     - SIGNOFF PASS, 26 checks
     - +33.2 / +4.0
     - 0.67% / 0.73%
     - 13.3
   * - ``prs_top5``
     - RL6b
     - SIGNOFF PASS, 28 checks
     - +64.3 / +9.0
     - 1.18% / 1.39%
     - 380.3 (block)
   * - ``prs_lane5_eco``
     - RL6
     - SIGNOFF PASS, 28 checks
     - +39.4 / +3.2
     - 0.83%
     - 91.0
   * - ``prs_merge_eco``
     - RL6
     - SIGNOFF PASS, 27 checks
     - +33.5 / +4.0
     - 0.70%
     - 13.1
   * - ``prs_top5_eco``
     - RL6e
     - SIGNOFF PASS, 29 checks
     - +64.2 / +9.0
     - 1.18% / 1.39%
     - 380.0 (block)

A clean checkout has no lock to compare, so sign-off's lock check had
nothing to judge in these runs; ``signoff lock`` in the project passes.
With ``--record`` each run writes its figures to runs/signoff.csv in place
of judging them against it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - four levels (R5)
     - five levels (RL6)
   * - flat timing, func, setup SS / hold FF
     - +50.4 / +4.0 ps
     - +42.4 / +4.0 ps
   * - flat timing, shift
     - +599.8 / +4.0 ps
     - +565.5 / +4.0 ps
   * - clock report, span of the means, SS / FF
     - 30.0 / 15.9 ps (at most 50); the top's own flops spread 64.6 ps
     - 24.9 / 18.6 ps against 40 / 10 ps: fails at FF; own flops 72.2 ps
   * - views against the partitions, every corner
     - within 4.5 ps
     - within 0.9 ps
   * - scan shift, every chain
     - pass
     - pass
   * - unknown outputs after reset
     - pass
     - pass
   * - SRAM power (placeholder views, estimate)
     - fails: 64.6 mW against 20.4 mW
     - fails: 67.8 mW against 22.4 mW
   * - hold buffers
     - lane 397, merge 17, top 87
     - lane 26, merge 17, top 201
   * - top drop, partitions spread over their straps (``make top-drop``)
     - 0.95% / 1.41%
     - 0.90% / 1.43%
   * - placed cells, block
     - 163,724 (lanes 30,211, merge 31,691, top 11,189)
     - 167,527 (lanes 31,097, merge 31,691, top 11,448)
   * - ECO revision: flat timing, clock report, SRAM power, scan shift
     - flat +37.6 / +4.0 ps (func), +599.8 / +4.0 ps (shift); span 30.0 /
       15.9 ps; scan shift passes; SRAM power fails as on the base
     - flat +37.6 / +4.0 ps (func), +565.5 / +4.0 ps (shift); span 24.8 /
       18.5 ps, failing at FF as on the base; scan shift passes; SRAM power
       fails as on the base

The four-level lane's stream inputs take 384 hold buffers: its tree clocks
the stream port registers 35 ps after the port budgets' reference register
at FF (23.6 ps in the five-level lane), beyond what the largest port delay
cell covers, and the global-route stage's repair pads 209 of them.

At five levels the clock report's span at FF includes the top's own flops,
7.8 ps ahead of the earliest lane; the partitions alone span 10.8 ps. The
link paths of RL6 give a limit of 15 ps at FF by the specification's rule
(``make link-wires VARIANT=5``, least mean-based hold slack 32.1 ps, lane 2
into the merge), so the span misses either limit. The top's hold buffers
rose from 64 in RL5 to 201 (179 on the top's own paths).

Hand-off (HO6)
--------------

The hand-off now reads the top's partition views through the sign-off
configuration's variables (commit ``95b4bd9``). On R5's base, the view and
the netlist pass at every corner and mode (the view within 4.7 ps), but at
FF the session on the hand-off SDC times 171 APB port slacks more than
5 ps from sign-off, at most +5.3 ps (``apb_pwdata[21]``), so the check
fails; the ECO revision's and the derivative's hand-off were not run.

Excerpts of the reports are in R5/ and RL6/, written by
scripts/report_excerpt.py; the figures that ``--record`` wrote are in
runs/signoff.csv. Pictures of the layouts: runs/prs_lane_final.png,
prs_merge_final.png and prs_top_final.png (R5), prs_lane5_final.png and
prs_top5_final.png (RL6).
