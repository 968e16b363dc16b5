Release 1.3 candidate: runs R4, TW4 and RL5
===========================================

Release 1.3 is to be the five-level derivative's first release and the
four-level design at line-rate power and drop. Neither is released yet: the
five-level top fails its drop check at line rate, and the four-level top's
new grid was signed off in a build of its own rather than by ``make
signoff`` from a clean checkout. This record gives the runs as they stand.

What changed since release 1.2 (run R3, commit ``36cdc93``): every sign-off
configuration counts power and drop over the workload's parse window
(commit ``d93f973``); the partitions' M5 straps over the SRAMs stand at
2.7 um (commit ``bca28bf``); the four-level top's grid adds M7 pairs east of
the lanes' centre line and in the table buses' gap, and M9 2.0 um wide in
two sets (commit ``03daa55``). No RTL, function or bench changed. Why and
what each gave is in runs/drop_line_rate.rst.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - what it gave
   * - R4
     - ``bca28bf``
     - ``make signoff SIGNOFF_ARGS=--record`` in the development build
     - the four-level lane and merge of both revisions, their views and own
       checks; its top, with the old top grid, and its own checks, were
       superseded by TW4, and the run was stopped in the ECO top's sign-off
   * - TW4
     - ``03daa55`` (the grid through the environment on ``bca28bf``)
     - the top's stages from its floorplan, its sign-off and own checks, the
       ECO top and its checks, in a build folder of its own that holds R4's
       partitions
     - the four-level top of both revisions
   * - RL5
     - ``bca28bf``
     - ``make signoff5 SIGNOFF_ARGS=--record`` from a clean checkout, in one
       command, in 225 minutes; it exits with an error, since the
       five-level tops fail their drop check and the SRAM power report fails
     - the five-level derivative of both revisions, with the merge and its
       ECO rebuilt in the clean checkout (the same figures as R4's)
   * - TW5
     - ``03daa55``'s four-level grid through the environment on ``bca28bf``
     - the five-level top's stages on RL5's partitions
     - stopped at the hold ECO stage (below)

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
     - R4
     - SIGNOFF PASS, 28 checks
     - +50.4 / +7.9
     - 0.70% / 0.71%
     - 86.4
   * - ``prs_merge``
     - R4
     - SIGNOFF PASS, 27 checks
     - +33.2 / +4.0
     - 0.67% / 0.73%
     - 13.3
   * - ``prs_top``
     - TW4
     - SIGNOFF PASS, 28 checks
     - +76.5 / +9.1
     - 1.30% / 1.44%
     - 361.3 (block)
   * - ``prs_lane_eco``
     - R4
     - SIGNOFF PASS, 29 checks
     - +50.4 / +7.9
     - 0.71%
     - 86.3
   * - ``prs_merge_eco``
     - R4
     - SIGNOFF PASS, 28 checks
     - +33.5 / +4.0
     - 0.70%
     - 13.1
   * - ``prs_top_eco``
     - TW4
     - SIGNOFF PASS, 29 checks
     - +76.5 / +9.1
     - 1.28% / 1.44%
     - 361.0 (block)
   * - ``prs_lane5``
     - RL5
     - SIGNOFF PASS, 27 checks
     - +42.4 / +2.9
     - 0.77% / 0.83%
     - 91.0
   * - ``prs_merge``
     - RL5
     - SIGNOFF PASS, 26 checks
     - +33.2 / +4.0
     - 0.67% / 0.73%
     - 13.3
   * - ``prs_top5``
     - RL5
     - SIGNOFF FAIL, 27 checks passed, the drop check failed
     - +7.3 / +10.0
     - 1.52% / 1.67%
     - 380.0 (block)
   * - ``prs_lane5_eco``
     - RL5
     - SIGNOFF PASS, 28 checks
     - +39.4 / +3.2
     - 0.83%
     - 91.0
   * - ``prs_merge_eco``
     - RL5
     - SIGNOFF PASS, 27 checks
     - +33.5 / +4.0
     - 0.70%
     - 13.1
   * - ``prs_top5_eco``
     - RL5
     - SIGNOFF FAIL, 28 checks passed, the drop check failed
     - +7.3 / +10.0
     - 1.52% / 1.66%
     - 379.8 (block)

RL5's runs count one check fewer than R4's at each level: a clean checkout
has no lock to compare, so sign-off's lock check had nothing to judge there;
``signoff lock`` in the project passes. Each run also judges its figures
against runs/signoff.csv unless it writes them (``--record``): TW4's top,
first run without ``--record``, failed only that comparison, since the
recorded power was release 1.2's whole-workload 161.5 mW, and was run again
with it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - four levels (R4 partitions, TW4 top)
     - five levels (RL5)
   * - flat timing, func, setup SS / hold FF
     - +50.4 / +4.0 ps
     - +7.3 / +4.0 ps
   * - flat timing, shift
     - +599.8 / +4.0 ps
     - +593.8 / +4.0 ps
   * - clock report, span of the partitions' means, SS / FF
     - 30.0 / 15.9 ps (at most 50); the top's own flops spread 64.6 ps
     - 22.3 / 9.7 ps (at most 40 / 10); own flops 76.6 ps
   * - views against the partitions, every corner
     - within 4.5 ps (R4)
     - within 0.9 ps
   * - views at the top, setup SS / hold FF
     - at most 2.8 / 2.4 ps optimistic
     - at most 0.1 / 1.4 ps optimistic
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
     - lane 26, merge 17, top 64
   * - ECO revision: flat timing, clock report, SRAM power, scan shift
     - flat +37.6 / +4.0 ps (func), +599.8 / +4.0 ps (shift); span 30.0 /
       15.9 ps; scan shift passes; SRAM power fails as on the base
     - flat +7.3 / +4.0 ps (func), +593.8 / +4.0 ps (shift); span 22.4 /
       9.6 ps; scan shift passes; SRAM power fails as on the base

The four-level lane's 397 hold buffers stand on its stream inputs (387); in
R3 the whole lane had 41. The cause is not traced.

The five-level top (TW5)
------------------------

With the four-level top's grid set through the environment, the five-level
top placed, built its tree and routed (global-route overflow 10: M2 4, M5
1, M6 5, against 0 with its own grid), but its routed hold left 481
endpoints under the hold ECO's 10 ps margin, against 6 in RL5, and the ECO
stage, which pads each with a delay cell, added 70 slew violations and
stopped (worst 343 ps against 320 ps, at port input buffers and ECO cells
near lane 2's west edge). Its floorplan drops 1.18% and 1.39% at line rate
(runs/drop_line_rate.rst). The five-level top keeps its grid until that
hold is traced, and its drop stays open (signoff/pending).

Excerpts of the reports are in R4/, TW4/ and RL5/, written by
scripts/report_excerpt.py; the figures that ``--record`` wrote are in
runs/signoff.csv. Pictures of the layouts: runs/prs_lane_final.png,
prs_merge_final.png and prs_top_final.png (R4, TW4),
prs_lane5_final.png and prs_top5_final.png (RL5).
