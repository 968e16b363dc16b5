Runs
====

Each run is named by its key and the commit it ran on. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty; before
the clock tree it uses ideal clocks and wires estimated from placement. Hold
is at the fast corner. Run F1's lane and merge figures are sign-off's, on
extracted parasitics with propagated clocks; the top's are the flow's own.
The top's figures cover its own logic, with the lanes and merge as
placement-stage timing views. Run F2's figures are sign-off's at every
level, with the top timed against the partitions' routed views. Run F1's
final layouts of the lane and the merge may be older than their commit (see
second_pass.rst).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - S1
     - ``7b0c151``
     - lane
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 25,938
     - 10,792
   * - S1
     - ``7b0c151``
     - merge
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 26,016
     - 4,951
   * - S1
     - ``7b0c151``
     - top
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 6,258
     - 1,105
   * - P1
     - ``7b0c151``
     - lane
     - detailed placement
     - +85.3
     - 0
     - -4.8
     - not routed
     - not routed
     - 29,383
     - 4,609
   * - P1
     - ``7b0c151``
     - merge
     - detailed placement
     - +80.7
     - 0
     - +5.1
     - not routed
     - not routed
     - 30,506
     - 6,194
   * - P1
     - ``7b0c151``
     - top
     - detailed placement
     - +75.2
     - 0
     - +9.7
     - not routed
     - not routed
     - 11,884
     - 1,924
   * - F1
     - ``5c8b054``
     - lane
     - routed, GDS, whole sign-off
     - +68.7
     - 0
     - +10.5
     - 93 (cleared by detailed routing)
     - 0
     - 31,064
     - 4,790
   * - F1
     - ``5c8b054``
     - merge
     - routed, GDS, whole sign-off
     - +44.7
     - 0
     - +3.8
     - 2
     - 0
     - 38,583
     - 6,900
   * - F1
     - ``5c8b054``
     - top
     - routed, GDS, sign-off stopped before the decks
     - +110.6 (flow)
     - 0
     - +2.5 (flow)
     - 62
     - 0
     - 11,422
     - 1,798
   * - F2
     - ``fa0c66e``
     - lane
     - routed, GDS, whole sign-off passed
     - +46.4
     - 0
     - +7.5
     - 86 (cleared by detailed routing)
     - 0
     - 31,259
     - 4,806
   * - F2
     - ``fa0c66e``
     - merge
     - routed, GDS, whole sign-off passed
     - +33.4
     - 0
     - +5.1
     - 12 (cleared by detailed routing)
     - 0
     - 39,728
     - 6,996
   * - F2
     - ``31934d5``
     - top
     - routed, GDS, whole sign-off open (drop)
     - +148.6
     - 0
     - +4.7
     - 31 (cleared by detailed routing)
     - 0
     - 11,254
     - 1,807
   * - G1
     - ``67ee807``
     - lane
     - routed, GDS, whole sign-off passed
     - +35.0
     - 0
     - +12.3
     - 80 (cleared by detailed routing)
     - 0
     - 31,330
     - 4,818
   * - G1
     - ``67ee807``
     - merge
     - routed, GDS, whole sign-off passed
     - +30.3
     - 0
     - +3.0
     - 16 (cleared by detailed routing)
     - 0
     - 36,926
     - 6,785
   * - G1
     - ``67ee807``
     - top
     - routed, GDS, whole sign-off failed (hold)
     - +37.4
     - 0
     - -5.1
     - 71 (cleared by detailed routing)
     - 0
     - 14,547
     - 2,086
   * - G2
     - ``ef673c5``
     - top
     - detailed routing with 220 violations, no extraction
     -
     -
     - +6.2 (flow, global route)
     - 298
     -
     -
     -
   * - G3
     - ``af83912``
     - top
     - G1's top with the hold ECO stage, whole sign-off passed
     - +37.1
     - 0
     - +6.5
     - 71 (cleared by detailed routing)
     - 0
     - 14,583
     - 2,089
   * - X1
     - ``a994c99``
     - merge
     - global route with crossbar padding of 2 sites (flow figures)
     - -10.4
     - -18.7
     - +6.8
     - 11
     -
     - 40,701
     - 7,047
   * - X2
     - ``a994c99``
     - merge
     - global route with crossbar padding of 1 site (flow figures)
     - +13.5
     - 0
     - +5.0
     - 5
     -
     - 37,297
     - 6,842
   * - G4
     - ``f803f84``
     - lane
     - routed, GDS, whole sign-off passed
     - +35.0
     - 0
     - +12.3
     - 80 (cleared by detailed routing)
     - 0
     - 31,330
     - 4,818
   * - G4
     - ``f803f84``
     - merge
     - routed, GDS, whole sign-off passed
     - +30.3
     - 0
     - +3.0
     - 16 (cleared by detailed routing)
     - 0
     - 36,926
     - 6,785
   * - G4
     - ``f803f84``
     - top
     - routed, hold ECO stage (21 cells), GDS, whole sign-off passed
     - +33.0
     - 0
     - +7.8
     - 0 (1 in a fresh route)
     - 0
     - 14,575
     - 2,087
   * - R1
     - ``ae2883b``
     - lane
     - routed, GDS, whole sign-off passed
     - +35.0
     - 0
     - +12.3
     - 80 (cleared by detailed routing)
     - 0
     - 31,330
     - 4,818
   * - R1
     - ``ae2883b``
     - merge
     - routed, GDS, whole sign-off passed
     - +30.3
     - 0
     - +3.0
     - 16 (cleared by detailed routing)
     - 0
     - 36,926
     - 6,785
   * - R1
     - ``ae2883b``
     - top
     - routed, hold ECO stage (21 cells), GDS, whole sign-off passed
     - +33.0
     - 0
     - +7.8
     - 0 (1 in a fresh route)
     - 0
     - 14,575
     - 2,087
   * - E3
     - ``157f07a``
     - lane ECO
     - ECO stage on the base lane, GDS, whole sign-off passed
     - +35.0
     - 0
     - +12.3
     - not routed again (11 nets rerouted)
     - 0
     - 31,335
     - 4,819
   * - E3
     - ``157f07a``
     - merge ECO
     - ECO stage on the base merge, GDS, whole sign-off passed
     - +30.4
     - 0
     - +3.0
     - not routed again
     - 0
     - 37,010
     - 6,794
   * - E3
     - ``157f07a``
     - top ECO
     - base top on the ECO views, GDS merged again, whole sign-off passed
     - +33.0
     - 0
     - +7.8
     - not routed again
     - 0
     - 14,575
     - 2,087
   * - R1
     - ``ae2883b``
     - lane ECO
     - ECO stage on the base lane, GDS, whole sign-off passed
     - +35.0
     - 0
     - +12.3
     - not routed again (11 nets rerouted)
     - 0
     - 31,335
     - 4,819
   * - R1
     - ``ae2883b``
     - merge ECO
     - ECO stage on the base merge, GDS, whole sign-off passed
     - +30.4
     - 0
     - +3.0
     - not routed again
     - 0
     - 37,010
     - 6,794
   * - R1
     - ``ae2883b``
     - top ECO
     - base top on the ECO views, GDS merged again, whole sign-off passed
     - +33.0
     - 0
     - +7.8
     - not routed again
     - 0
     - 14,575
     - 2,087
   * - X3
     - ``4f00ae3``
     - merge
     - GDS, M5 straps at 10.8 um, drop only (0.43%)
     - +34.7 (flow)
     - 0
     - +5.4 (flow)
     - 15
     - 0
     - 32,280
     - 6,425
   * - L2
     - ``1982528``
     - lane
     - GDS, 4 threads, drop only (0.57%)
     - +14.9 (flow)
     - 0
     - +2.1 (flow)
     - 13
     - 0
     - 29,875 (at global route)
     - 4,715
   * - I1
     - ``4f00ae3``
     - lane
     - GDS, whole sign-off, all but record passed
     - +28.5
     - 0
     - +2.5
     - 53
     - 0
     - 29,862
     - 4,718
   * - I1
     - ``4f00ae3``
     - merge
     - GDS, whole sign-off, all but record passed
     - +33.8
     - 0
     - +4.6
     - 15
     - 0
     - 32,280
     - 6,424
   * - I1
     - ``8847c3a``
     - top
     - GDS, whole sign-off, all but record and levels passed
     - +26.2
     - 0
     - +12.1
     - 0
     - 0
     - 12,596
     - 1,954
   * - I1
     - ``4f00ae3``
     - lane ECO
     - ECO stage on I1's lane, whole sign-off, all but sdc and record passed
     - +28.5
     - 0
     - +2.5
     - not routed again
     - 0
     - 6 added
     - 4,718
   * - I1
     - ``4f00ae3``
     - merge ECO
     - ECO stage on I1's merge, whole sign-off, all but sdc and record passed
     - +34.1
     - 0
     - +4.5
     - not routed again
     - 0
     - 84 added, 26 resized
     - 6,432
   * - R2
     - ``d7ff021``
     - lane
     - routed, GDS, whole sign-off passed
     - +22.3
     - 0
     - +3.7
     - 13 (cleared by detailed routing)
     - 0
     - 29,946
     - 4,718
   * - R2
     - ``d7ff021``
     - merge
     - routed, GDS, whole sign-off passed
     - +33.8
     - 0
     - +4.6
     - 15 (cleared by detailed routing)
     - 0
     - 32,280
     - 6,424
   * - R2
     - ``d7ff021``
     - top
     - routed, hold ECO stage (3 cells), GDS, whole sign-off passed
     - +38.5
     - 0
     - +10.0
     - 0
     - 0
     - 11,662
     - 1,847
   * - R2
     - ``d7ff021``
     - lane ECO
     - ECO stage on the base lane, GDS, whole sign-off passed
     - +22.3
     - 0
     - +3.6
     - not routed again
     - 0
     - 29,951 (6 added)
     - 4,719
   * - R2
     - ``d7ff021``
     - merge ECO
     - ECO stage on the base merge, GDS, whole sign-off passed
     - +34.1
     - 0
     - +4.5
     - not routed again
     - 0
     - 32,364 (84 added, 26 resized)
     - 6,432
   * - R2
     - ``d7ff021``
     - top ECO
     - base top on the ECO views, GDS merged again, whole sign-off passed
     - +38.5
     - 0
     - +10.0
     - not routed again
     - 0
     - 11,662
     - 1,847
   * - B4
     - ``e68b1ac``
     - top
     - GDS, 4 threads, whole sign-off of the top, all but record passed
     - +65.0
     - 0
     - +8.4
     - 0
     - 0
     - 11,385
     - 1,837
   * - CV1
     - ``4463c2a``
     - top
     - GDS, 3 threads, sign-off's timing group only
     - +91.9
     - 0
     - +10.0
     - 1
     - 0
     - 12,014
     - 1,916
   * - LS0
     - ``ae2883b``
     - lane
     - GDS, 3 threads, sign-off timing only
     - +35.0
     - 0
     - +12.3
     - 80
     - 0 (router)
     - 30,771
     - 4,794
   * - LS5
     - ``e043a8f``
     - lane
     - GDS, 3 threads, sign-off timing and power only
     - +41.1
     - 0
     - +3.6
     - 13
     - 0 (router)
     - 29,789
     - 4,690
   * - PB4
     - ``476bb21``
     - lane
     - routed, GDS, sign-off's timing group passed
     - +50.8
     - 0
     - +1.2
     - 15 (cleared by detailed routing)
     - 0
     - 29,527
     - 4,682
   * - PB4
     - ``476bb21``
     - merge
     - routed, GDS, sign-off's timing group passed
     - +33.2
     - 0
     - +4.0
     - 14 (cleared by detailed routing)
     - 0
     - 31,691
     - 6,373
   * - PB4
     - ``476bb21``
     - top
     - routed, hold ECO stage (4 cells), GDS, sign-off's timing group passed
     - +68.3
     - 0
     - +8.4
     - 0
     - 0
     - 11,230
     - 1,807
   * - K1
     - ``ed514de``
     - lane
     - GDS, whole sign-off: 28 passed, record failed
     - +44.2
     - 0
     - +2.7
     - 23 (cleared by detailed routing)
     - 0
     - 29,485
     - 4,670
   * - K1
     - ``ed514de``
     - merge
     - GDS, whole sign-off: SIGNOFF PASS
     - +33.2
     - 0
     - +4.0
     - 14 (cleared by detailed routing)
     - 0
     - 31,691
     - 6,373
   * - K1
     - ``ed514de``
     - top
     - GDS, whole sign-off: 28 passed, levels and record failed; hand-off check passed
     - +80.5
     - 0
     - +10.1
     - 0
     - 0
     - 11,418
     - 1,833
   * - R3
     - ``36cdc93``
     - lane
     - routed, GDS, whole sign-off passed
     - +44.2
     - 0
     - +2.7
     - 23 (cleared by detailed routing)
     - 0
     - 29,556
     - 4,670
   * - R3
     - ``36cdc93``
     - merge
     - routed, GDS, whole sign-off passed
     - +33.2
     - 0
     - +4.0
     - 14 (cleared by detailed routing)
     - 0
     - 31,691
     - 6,373
   * - R3
     - ``36cdc93``
     - top
     - routed, hold ECO stage (1 cell), GDS, whole sign-off passed
     - +80.5
     - 0
     - +10.1
     - 0
     - 0
     - 11,424
     - 1,833
   * - R3
     - ``36cdc93``
     - lane ECO
     - ECO stage on the base lane, GDS, whole sign-off passed
     - +44.2
     - 0
     - +2.6
     - not routed again
     - 0
     - 29,561 (6 added)
     - 4,671
   * - R3
     - ``36cdc93``
     - merge ECO
     - ECO stage on the base merge, GDS, whole sign-off passed
     - +33.5
     - 0
     - +4.0
     - not routed again
     - 0
     - 31,775 (84 added, 24 resized)
     - 6,382
   * - R3
     - ``36cdc93``
     - top ECO
     - base top on the ECO views, GDS merged again, whole sign-off passed
     - +80.5
     - 0
     - +10.1
     - not routed again
     - 0
     - 11,424
     - 1,833
   * - DL1
     - 038890c without the pocket cut
     - five-level lane
     - routed, GDS, whole sign-off failed its drop check (1.39%)
     - +46.2
     - 0
     - +8.0
     - 5 (cleared by detailed routing)
     - 0
     - 30,671 placed
     - 4,811.6
   * - DL3
     - ``038890c``
     - five-level lane
     - routed, GDS, whole sign-off passed
     - +42.3
     - 0
     - +4.0
     - 16 (cleared by detailed routing)
     - 0
     - 30,759
     - 4,888.1
   * - DV1
     - ``ff48f27``
     - five-level top
     - routed, hold ECO stage, GDS, whole sign-off failed its levels check only (the merge's run older than the package's define)
     - +44.8
     - 0
     - +8.4
     - 0
     - 0
     - 11,994 (flow's count)
     - 1,894.7
   * - DV2
     - ``7225bd8``
     - five-level top
     - routed, hold ECO stage (2 cells), GDS, whole sign-off passed
     - +35.8
     - 0
     - +11.1
     - 0
     - 0
     - 11,433
     - 1,841.7
   * - DR0
     - ``b7cfb89`` with the parse window
     - lane
     - routed, GDS, drop only (1.42% at line rate)
     - +32.5 (flow)
     - 0
     - +1.8 (flow)
     - 23 (cleared by detailed routing)
     - 0
     - 29,485 (flow's count)
     - 4,667.2
   * - DR0
     - ``b7cfb89`` with the parse window
     - merge
     - routed, GDS, drop only (0.73% at line rate)
     - +34.7 (flow)
     - 0
     - +5.3 (flow)
     - 14 (cleared by detailed routing)
     - 0
     - 31,691
     - 6,373.4
   * - DR1
     - ``b7cfb89``, SRAM M5 straps at 2.7 um
     - lane
     - routed, GDS, drop only (0.71% at line rate)
     - +41.5 (flow)
     - 0
     - +5.7 (flow)
     - 11 (cleared by detailed routing)
     - 0
     - 30,140 (flow's count)
     - 4,731.5
   * - DR2
     - ``b7cfb89``, SRAM M5 straps at 1.8 um
     - lane
     - routed, GDS, drop only (0.68% at line rate)
     - +33.7 (flow)
     - 0
     - +6.0 (flow)
     - 22 (cleared by detailed routing)
     - 0
     - 29,744 (flow's count)
     - 4,695.4
   * - R4
     - ``bca28bf``
     - lane
     - routed, GDS, whole sign-off passed
     - +50.4
     - 0
     - +7.9
     - 11 (cleared by detailed routing)
     - 0
     - 30,211
     - 4,734.7
   * - R4
     - ``bca28bf``
     - merge
     - routed, GDS, whole sign-off passed
     - +33.2
     - 0
     - +4.0
     - 14 (cleared by detailed routing)
     - 0
     - 31,691
     - 6,373.4
   * - R4
     - ``bca28bf``
     - lane ECO
     - ECO on R4's routed lane, whole sign-off passed
     - +50.4
     - 0
     - +7.9
     - not routed again
     - 0
     - 30,216
     - 4,735.1
   * - R4
     - ``bca28bf``
     - merge ECO
     - ECO on R4's routed merge, whole sign-off passed
     - +33.5
     - 0
     - +4.0
     - not routed again
     - 0
     - 31,775
     - 6,381.5
   * - TW4
     - ``03daa55`` (its grid through the environment on ``bca28bf``)
     - top
     - routed, hold ECO stage, GDS, whole sign-off passed
     - +76.5
     - 0
     - +9.1
     - 0
     - 0
     - 11,189
     - 1,817.9
   * - TW4
     - ``03daa55``
     - top ECO
     - base top on the ECO views, GDS merged again, whole sign-off passed
     - +76.5
     - 0
     - +9.1
     - not routed again
     - 0
     - 11,189
     - 1,817.9
   * - RL5
     - ``bca28bf``
     - five-level lane
     - routed, GDS, whole sign-off passed
     - +42.4
     - 0
     - +2.9
     - 9 (cleared by detailed routing)
     - 0
     - 31,097
     - 4,909.5
   * - RL5
     - ``bca28bf``
     - merge
     - R4's merge rebuilt in the clean checkout, whole sign-off passed
     - +33.2
     - 0
     - +4.0
     - 14 (cleared by detailed routing)
     - 0
     - 31,691
     - 6,373.4
   * - RL5
     - ``bca28bf``
     - five-level top
     - routed, hold ECO stage, GDS, whole sign-off failed its drop check only (1.67%)
     - +7.3
     - 0
     - +10.0
     - 0
     - 0
     - 11,207
     - 1,826.6
   * - RL5
     - ``bca28bf``
     - five-level lane ECO
     - ECO on RL5's routed lane, whole sign-off passed
     - +39.4
     - 0
     - +3.2
     - not routed again
     - 0
     - 31,102
     - 4,909.9
   * - RL5
     - ``bca28bf``
     - merge ECO
     - ECO on RL5's routed merge, whole sign-off passed
     - +33.5
     - 0
     - +4.0
     - not routed again
     - 0
     - 31,775
     - 6,381.5
   * - RL5
     - ``bca28bf``
     - five-level top ECO
     - base top on the ECO views, GDS merged again, whole sign-off failed its drop check only (1.66%)
     - +7.3
     - 0
     - +10.0
     - not routed again
     - 0
     - 11,207
     - 1,826.6
   * - TW5
     - ``bca28bf`` with ``03daa55``'s four-level top grid
     - five-level top
     - routed; the hold ECO stage stopped on 70 slew violations
     - -6.5 (flow, before the hold ECO)
     -
     - +2.2 (flow)
     - 10 (M2 4, M5 1, M6 5)
     -
     -
     -

   * - TW6
     - ``ed30d74``'s five-level top settings (grid, port delay cells at 20 ps)
     - five-level top
     - routed, hold ECO stage (12 cells, no slew violation added), GDS; not signed off
     - -5.3 (flow)
     - -18.8 (flow)
     - +10.5 (flow)
     -
     -
     - 11,442 (flow's count)
     -
   * - TW7
     - ``4dc5a07``'s five-level top settings (TW6's with a flow hold target at the merge's configuration inputs, taken out again)
     - five-level top
     - stopped at the tree stage: the trunk's register chain 9.7 ps late at SS, the merge 16.0 ps off at FF
     -
     -
     -
     -
     -
     -
     -
   * - TW8
     - TW7's settings with ``1a3caa8``'s clock trunk
     - five-level top
     - routed, hold ECO stage (3 cells), GDS; not signed off
     - -4.6 (flow)
     - -15.3 (flow)
     - +10.1 (flow)
     -
     -
     - 11,572 (flow's count)
     -
   * - R5
     - ``666f50c``
     - lane
     - routed, GDS, whole sign-off passed
     - +50.4
     - 0
     - +7.9
     - 11 (cleared by detailed routing)
     - 0
     - 30,211
     - 4,734.7
   * - R5
     - ``666f50c``
     - merge
     - routed, GDS, whole sign-off passed
     - +33.2
     - 0
     - +4.0
     - 14 (cleared by detailed routing)
     - 0
     - 31,691
     - 6,373.4
   * - R5
     - ``666f50c``
     - top
     - routed, hold ECO stage, GDS, whole sign-off passed
     - +76.5
     - 0
     - +9.1
     - 0
     - 0
     - 11,189
     - 1,817.9
   * - R5
     - ``666f50c``
     - lane ECO
     - ECO on R5's routed lane, whole sign-off passed
     - +50.4
     - 0
     - +7.9
     - not routed again
     - 0
     - 30,216
     - 4,735.1
   * - R5
     - ``666f50c``
     - merge ECO
     - ECO on R5's routed merge, whole sign-off passed
     - +33.5
     - 0
     - +4.0
     - not routed again
     - 0
     - 31,775
     - 6,381.5
   * - RL6
     - ``666f50c``
     - five-level lane
     - routed, GDS, whole sign-off passed
     - +42.4
     - 0
     - +2.9
     - 9 (cleared by detailed routing)
     - 0
     - 31,097
     - 4,909.5
   * - RL6
     - ``666f50c``
     - merge
     - R5's merge rebuilt in the clean checkout, whole sign-off passed
     - +33.2
     - 0
     - +4.0
     - 14 (cleared by detailed routing)
     - 0
     - 31,691
     - 6,373.4
   * - RL6
     - ``666f50c``
     - five-level top
     - routed, hold ECO stage, GDS, whole sign-off failed on its stale pending row only; passed again in RL6b
     - +64.3
     - 0
     - +9.0
     - 14 (M2 6, M4 7, M6 1, cleared by detailed routing)
     - 0
     - 11,448
     - 1,869.8
   * - RL6
     - ``666f50c``
     - five-level lane ECO
     - ECO on RL6's routed lane, whole sign-off passed
     - +39.4
     - 0
     - +3.2
     - not routed again
     - 0
     - 31,102
     - 4,909.9
   * - RL6
     - ``666f50c``
     - merge ECO
     - ECO on RL6's routed merge, whole sign-off passed
     - +33.5
     - 0
     - +4.0
     - not routed again
     - 0
     - 31,775
     - 6,381.5
   * - R5e
     - ``282aac5``
     - top ECO
     - base top on the ECO views, GDS merged again, whole sign-off passed (its first run in R5 failed when the disk filled)
     - +76.5
     - 0
     - +9.1
     - not routed again
     - 0
     - 11,189
     - 1,817.9
   * - RL6e
     - ``282aac5``
     - five-level top ECO
     - base top on the ECO views, GDS merged again, whole sign-off passed (its first run in RL6 failed when the disk filled)
     - +64.2
     - 0
     - +9.0
     - not routed again
     - 0
     - 11,448
     - 1,869.8
   * - R6
     - ``1340422``
     - every four-level level and ECO level
     - whole sign-off again on R5's layouts after the RTL's checks changed, all six passed
     - as R5
     - 0
     - as R5
     - not routed again
     - 0
     - as R5
     - as R5
   * - RL7
     - ``c8af34a``, signed off at ``1340422``
     - five-level top
     - trunk by mean arrivals and sized again on the routed wires, hold ECO stage, GDS, whole sign-off passed
     - +44.2
     - 0
     - +8.7
     - 14 (M2 3, M3 1, M4 5, M6 4, M7 1, cleared by detailed routing)
     - 0
     - 11,445
     - 1,855.3
   * - RL7
     - ``1340422``
     - five-level lane, merge and their ECO levels
     - whole sign-off again on RL6's layouts after the RTL's checks changed, all four passed
     - as RL6
     - 0
     - as RL6
     - not routed again
     - 0
     - as RL6
     - as RL6

Synthesis cell counts include the clock gates and the flops that become scan
flops; the synthesis area counts flops before the scan swap. Placed cell
area excludes macros and taps.

Records
-------

- sizing.rst: the tree depth chosen from the first synthesis (S1)
- placement_first.rst: the first placement of every level (P1)
- first_full_pass.rst: clock trees, routing, GDS and the first whole sign-off
  runs (F1)
- second_pass.rst: stale stages, the scan enable's trees, the top's supply
  grid and the reset bypass, and the second whole sign-off runs (F2)
- F2/: excerpts of the F2 sign-off reports, written by
  scripts/report_excerpt.py
- partition_views.rst: partition views timed on the partitions' own
  parasitics, their comparison, and the top's tree balanced against them (V1)
- hold_budgets.rst: partition port budgets for hold and the repair buffers
  of every level by endpoint (H1)
- sram_power.rst: the lane's SRAM accesses against the function's need, and
  the header reads that served none (SP1); the workload basis of the power
  figures, and each SRAM and the block at line rate, with the partitions'
  power over the parse window (PW1, PW2)
- added_cells.rst: setup repair and port buffers by kind on the rebuilt
  release 1.0, and the added cells that serve no path
- eco_prs_lane_trial.rst, eco_prs_merge_trial.rst: both ECOs tried on the
  routed partitions of run F2 (E1 and the merge trial)
- eco_bench.rst: the ECO revision's bench cases and the model's switch
- closure.rst: the top's grid and bump plan, the floorplan against
  overflow, the first whole ``make signoff`` from a clean checkout (G1), the
  top with a wider hold repair margin (G2) and with the hold ECO stage (G3)
- G1/, G3/: excerpts of the G1 and G3 sign-off reports, written by
  scripts/report_excerpt.py
- top_overflow.rst: the top's global-route overflow traced to the retiming
  registers under the M7 gap, and tries T1 to T6
- Merge global-route overflow: the merge's overflow traced to the stage
  vector's broadcast nets on the M5 strap columns of the crossbar, and the
  crossbar padding tried at 2 and 1 sites (X1, X2) against run G4
- eco_prs_lane.rst, eco_prs_merge.rst: both ECOs built by their stages on
  the routed partitions of run G1 and signed off whole (E2); runs E3 and R1
  repeated them on the base of runs G4 and R1 with the same figures
- Release run: ``make signoff`` in one command from a clean checkout,
  both revisions of every level with their verdicts, the own checks and the
  closure classes before and after (R1, with G4 and E3)
- R1/: excerpts of the six sign-off reports of run R1, written by
  scripts/report_excerpt.py
- handoff.rst: the views delivered for each revision, and the top's Liberty
  timed against the top's own sign-off (HO1 on run G4, HO2 on run R1, HO3 on run R2)
- lane_overflow.rst: the lane's global-route overflow traced to the strip
  below the SRAM columns, and those columns raised 1.7 um (L0 to L2)
- Flow corrections: the global-route report's count from the router's grid,
  one placement procedure for both ECO stages, and stage stamps by the files
  that each step reads, checked on the lane (FC1)
- port_hold.rst: the hold buffers of the port groups and the top's retiming
  registers traced to their causes, the route stage's padding, the top's
  clock leads and the budgets of the table and link buses (PH1 to PH3)
- integration_i1.rst: release 1.1's classes at every level before and
  after, from ``make signoff`` on the integrated flow in a working build
  (I1), and what it leaves open
- release_1_1.rst: release 1.1's run, ``make signoff`` in one command from a
  clean checkout, with both revisions' verdicts, every level and class
  before and after, the own checks and the hand-off (R2, HO3)
- R2/: excerpts of the six sign-off reports of run R2, written by
  scripts/report_excerpt.py
- top_balance.rst: the partitions' mean clock latencies at the top after
  the lane's clock root moved to its port, traced to the lane's view, and a
  lag for each block tried at the tree stage (B0 to B4)
- handoff_model.rst: the top's hand-off view against sign-off on the hold of
  ``apb_paddr[2]``, traced to the layout tool's timing of a gate's inputs on
  one signal, with each gate of the path as a case of its own and the views
  timed as sign-off times them (TM1, TM2)
- clock_views.rst: the views timed at the parent's clock transition, their
  insertion against the partitions' flop means, the block lags computed
  before the tree stage, the routed top (CV0, CV1), an aim of 5 ps (CV2) and
  a shifted lane view (CV3)
- lane_setup.rst: the lane's setup margin from R1 to R2 traced to the
  global-route repair's sizing of paths that met, the flow changes between
  them bisected (LS0 to LS4), and that repair kept to failing paths (LS5)
- handover.rst: the ECO revision's scan shift through every chain and its
  scan chain files from that check, the drivers that flat timing reads
  without a net, and the pictures drawn with their cells (HV1)
- port_buffers.rst: what each port group's buffer serves, every port kept
  to one buffer with the hold buffers behind it folded into it as a delay
  cell, and the merge's utilization (PB0 to PB4)
- candidate_1_2.rst: the changes after release 1.1 built together, with
  the computed block lags, cells by kind at every level against R2, the
  whole sign-off of every level and the hand-off check (K0 to K2)
- release_1_2.rst: release 1.2's run, ``make signoff`` in one command from a
  clean checkout, with both revisions' verdicts, every level and cells by
  kind before and after, the clock balance from the computed lags, the own
  checks and the hand-off of both revisions by port group (R3, HO5)
- R3/: excerpts of the six sign-off reports of run R3, written by
  scripts/report_excerpt.py
- derivative.rst: the five-level derivative: netlists at both depths (S5),
  the lane's floorplan and tree banks (DL1 to DL3, A), the top's floorplan,
  the tree builder's answer to lags moved by 1 ps (TT4), the scripted clock
  trunk and its trial (TT5), the budgets derived from flat timing and the
  sign-off of every level, the ECO revision and the hand-off (DV1, DV2)
- drop_line_rate.rst: power and drop over the workload's parse window, the
  lane's M5 straps over its SRAMs (DR0 to DR2), the top's drop with the
  partitions fed in at their centres and spread over their straps, and the
  top's grid tried on its floorplan (TG), built at four levels (TW4) and
  tried at five (TW5 to TW8), and both depths from clean checkouts (R5,
  RL6)
- R4/, TW4/, RL5/: excerpts of the sign-off reports of runs R4 (the
  four-level partitions at commit ``bca28bf``), TW4 (the four-level top with
  its new grid) and RL5 (the five-level derivative at ``bca28bf``), written
  by scripts/report_excerpt.py; runs/drop_line_rate.rst gives their figures
- release_1_3.rst: the release 1.3 candidate: the four-level design (R5, R5e) and the five-level
  derivative (RL6, RL6b, RL6e) from clean checkouts at commit ``666f50c``,
  with every configuration's verdict, the own checks and the four-level
  base's hand-off (HO6)
- R5/, RL6/: excerpts of those runs' sign-off reports, written by
  scripts/report_excerpt.py
- span_handoff.rst: the lane's loop checks counted from the last core reset
  and the bench at six tree levels (BD6), the hand-off SDC's reference
  register for all corners (HO6, HO7), the five-level trunk's mean arrivals
  and its threshold swaps on the routed wires (TB1, RL7), and both depths
  signed off again with their hand-offs (R6, RL7, HO8, HO9)
- R6/, RL7/: excerpts of those runs' sign-off reports, written by
  scripts/report_excerpt.py
