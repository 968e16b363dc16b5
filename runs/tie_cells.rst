Shared tie cells
================

Synthesis drives all constant pins of a level from one tie cell of each
value. The floorplan's tie repair then gives every load a tie of its own,
placed beside it. In the lane these are 558 ``TIEHIx1`` cells, one on each
write-mask pin of the nine register-file SRAMs (64 pins on each of the eight
``fakeregfile_64x64`` and 46 on the ``fakeregfile_32x46``), since the lane
writes whole words. The pins of one SRAM stand in a single M4 column at a
pitch of 0.096 um. One ``TIELOx1`` drives the D pin of the status flop
``u_leaf.wb_status[2]``, and scan stitching removes the ties of the four scan
outputs. The merge has no tie. The top has eight, one on each ``lane_id``
pin of the four lanes, whose two pins stand side by side.

The 559 ties were 1.8% of the lane's placed cells and 2,244 of the block's
176,821. Their area is small (24.5 um2 a lane), so the gain is mostly in
cell count and in wires through the channel beside each SRAM.

Change
------

A step before the final global placement (flow/tie_share.tcl, hooked in the
lane's and the top's configuration) shares the ties:

- Loads of the same value are grouped. The first load left, by x and then
  y, starts a group, and the loads nearest to it join while the group holds
  at most 8 loads and they spread over at most 5 um in width plus height.
- The tie of the first load drives the group and starts global placement at
  the group's centre. The other ties and their nets are removed.
- The shared nets are kept under dont_touch. Without it, the placement
  repair gave every SRAM pin a tie of its own again in trial runs with 2, 4
  and 8 loads a tie (488 ties added back at 8).
- A tie that is fixed or dont_touch, or whose net is dont_touch or reaches a
  port, keeps its loads. A second pass over a shared layout shares nothing.

The floorplan's repair stays as it is, so scan stitching still sees a tie
of its own on each scan output. The layout tool's own tie sharing merged
none of the SRAM pins' ties, whatever fanout and wire limits it was given
(tools/README.rst). The script is in the stamp of the global placement
stage, which all levels share, so the merge's global placement ran again
whenever the script changed, each time with the same result.

Limits
------

Liberty gives the tie cells no load limit, and sign-off's electrical check
found none to judge ("neither Liberty nor the SDC limits fanout"). We hold a
shared tie to what the library lets its smallest inverter drive, 46.08 fF
for ``INVx1`` at SS:

- Fanout 8. Eight write-mask pins at 5 fF each are 40 fF.
- Distance 10 um from the tie to each load. At 0.19 fF/um this is 1.9 fF of
  wire, and the total stays under 41.9 fF. A short wire also keeps a glitch
  coupled onto one branch small against the 40 fF of the pins, and keeps
  each tie net in the channel beside its SRAM.

In run T1 the extracted wire of a shared net is at most 0.87 fF (0.64 fF on
average), so the largest tie load is 40.9 fF.

The script checks the fanout of every tie in the flow. Run on its own on a
saved database, through the flow's ``run`` target with ``TIE_CHECK_ODB``
naming a database of the results folder, it also checks the distance. On a
copy of T1's placed lane with a ninth load moved onto one tie and
another tie moved 20 um away, it failed as it should (exit 2)::

  tie check: 71 ties, 559 loads, fanout at most 8, farthest load 24.69 um, at most 10.0 um
  tie check: FAIL gen_header\[0\].u_bank.u_macro_13 drives 9 loads
  tie check: FAIL gen_header\[0\].u_bank.u_macro_31 lies 24.40 um from gen_header\[0\].u_bank.u_macro/wmask_in[32]

A database that cannot be read fails too (exit 2).

Runs
----

- T0 is the release 1.0 flow (commit ``9a0cb1d``). The lane was built again
  from its synthesized netlist on 4 threads and came out identical, DEF for
  DEF, to the base build of the same commit on 6 threads. The top is that
  base build's, whose cells and cell area equal run R1's. Sign-off figures
  of T0 are those of run R1.
- T1 is commit ``0ee0bd7``, 4 threads. The lane was taken to its final
  layout and signed off. The top was taken to its final layout against the
  lane's new routed views and the merge's unchanged ones, and timed by
  sign-off's slack, electrical and clock checks alone. Commits ``feacc9e``
  and ``2eb777b`` gave the same lane layout, byte for byte, and ``2eb777b``
  the same top.

The merge is unchanged (no tie, the same final DEF).

Results
-------

.. list-table:: The lane, runs T0 and T1
   :header-rows: 1

   * - figure
     - T0
     - T1
   * - tie cells
     - 559 (558 TIEHI)
     - 71 (70 TIEHI)
   * - placed cells after placement
     - 29,669
     - 29,219
   * - cell area after placement (um2)
     - 4,626.7
     - 4,605.3
   * - placed cells, final
     - 31,330
     - 30,727
   * - cell area, final (um2)
     - 4,818.1
     - 4,784.4
   * - hold buffers, final
     - 1,263 (port input 907, scan input 289, SRAM pin 32, internal 35)
     - 1,113 (port input 851, scan input 185, SRAM pin 6, internal 71)
   * - setup repair and clock tree cells, final
     - 2,281 and 343
     - 2,468 and 283
   * - setup / hold slack after placement, estimated wires (ps)
     - +43.8 / -1.3
     - +42.6 / -3.8
   * - setup / hold slack at sign-off (ps)
     - +35.0 / +12.3
     - +33.7 / +8.6
   * - global-route overflow after repair, router violations
     - 80, 0
     - 68, 0
   * - farthest load of a tie, placed and final (um)
     - 5.04, 5.03
     - 5.14, 5.14
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
   * - wire length, power at TT, static drop (sign-off)
     - 357,877 um, 39.3 mW, 0.64%
     - 351,326 um, 39.0 mW, 0.73%

The step removes 488 ties and nothing else. After placement the other cells
differ by 38 and their area not at all (4,602.2 um2 in both runs, as the
stage summary gives it, which leaves tie cells out). From the clock tree on,
the two runs part: the tree, setup and hold repair all answer to a
placement that moved, and ties take part in no timed path. The lane's tree
came out 30 ps shorter at SS (290 against 320 ps at sign-off), with 60
fewer tree cells, and its hold slack at FF 3.7 ps lower. We made one run of
each and no control run, so this spread is not measured.

.. list-table:: The top, runs T0 and T1
   :header-rows: 1

   * - figure
     - T0
     - T1
   * - tie cells
     - 8
     - 6
   * - placed cells after placement
     - 9,269
     - 9,232
   * - cell area after placement (um2)
     - 1,620.3
     - 1,623.1
   * - placed cells, final
     - 14,575
     - 13,818
   * - cell area, final (um2)
     - 2,087.5
     - 2,016.7
   * - hold buffers, final
     - 3,358
     - 2,823
   * - clock tree cells, final
     - 456
     - 333
   * - setup / hold slack at sign-off (ps)
     - +33.0 / +7.8
     - +58.1 / +7.9 (slack check alone)

The top's own ties save 2 cells. The rest of its change comes from the
lanes' new views, whose clock insertion is 30 ps shorter, and from a new
placement of the top. The lag on the lanes' clock pins
(``BLOCK_CLOCK_LEADS``) was found by trial against the old lanes and was
kept. The clock report still passes, but the span of the partitions' mean
latencies at SS grew.

.. list-table:: Own checks across the levels
   :header-rows: 1

   * - check
     - R1 (T0)
     - T1
   * - flat timing, mode func, setup at SS / hold at FF (ps)
     - +33.0 / +1.9
     - +33.7 / +3.0, pass
   * - flat timing, mode shift, hold at FF (ps)
     - +1.9
     - +3.0, pass
   * - clock report, span of the partitions' mean latencies at SS / FF (ps)
     - 26.8 / 29.8
     - 36.8 / 22.8, pass (at most 50)

In T1, ``make ci-equivalence`` proved the lane's netlist after global
placement, with its shared ties, equal to the RTL, and the lane's sign-off
proved the routed netlist. The lane's floorplan and placement checks in the
flow, ``make check-floorplan-prs_lane`` and the lane's early sign-off on its
placement passed.

.. list-table:: The block, four lanes, the merge and the top
   :header-rows: 1

   * - figure
     - T0
     - T1
   * - tie cells
     - 2,244
     - 290
   * - placed cells, final
     - 176,821
     - 173,652

Not run and open
----------------

- The top's whole sign-off. Only its slack, electrical and clock checks ran
  (SIGNOFF PARTIAL, all three passing). The merge was not signed off again,
  since its layout did not change.
- The ECO revision, the scan shift simulation, the unknown-output check, the
  SRAM power report, the hand-off, the view comparison and the floorplan
  check of the top (its placement variant was not built).
- The distance check runs by hand. In the flow the script checks the
  fanout alone, since the ties are placed after it.
- The lane's hold slack at sign-off fell by 3.7 ps and its static drop rose
  from 0.64% to 0.73% (limit 1.0%). Neither was traced to a cause.
- Every later repair step warns that the shared ties are held, seven times
  in a lane run. The layout tool states no limit behind the warning.

Release run
-----------

In the release run R2 (record "Release 1.1 run") each lane has 71 tie cells and
the top 6 (R1: 559 and 8), and every level passed its whole sign-off.
