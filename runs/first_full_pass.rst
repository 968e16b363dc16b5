First full pass
===============

Run F1 (commit ``5c8b054``, ``make final`` and ``make signoff-<level>``)
took every level through the clock tree, routing, fill and GDS, wrote the
partitions' views from the routed and extracted layouts, and ran the whole
sign-off at each level, lane and merge first.

.. image:: prs_lane_final.png
   :width: 600

Clock trees
-----------

The SRAM clock pins are taken off the macro tree and built about 50 ps ahead
of the register tree, because the kit SRAMs need 50 ps of hold at every
corner. They lead the registers by 33 to 43 ps at FF and 54 to 67 ps at SS.
Hold is repaired at FF with delay cells.

.. list-table::
   :header-rows: 1

   * - level
     - latency / skew at SS (ps)
     - hold buffers (tree + global route)
   * - lane
     - 297 / 59 (sign-off skew 19)
     - 575 + 400
   * - merge
     - 269 / 19 (sign-off skew 21)
     - 6,576 + 844
   * - top
     - 387 / 43
     - 550 + 1,467

Nearly all of the merge's hold buffers sit on its 2,400 link inputs. Their
minimum input delay is 0 ps from the mean clock arrival, and the 5% derates
on a 160 ps tree leave each input about 22 ps short.

The top's tree was balanced against the placement-stage views, which give
190 to 236 ps of insertion at SS, while the routed partitions measure about
297 ps. The partitions' flops therefore arrive about 80 ps after the top's.
Flat timing across the levels has not been run yet.

Routing
-------

The place-and-route tool's crosstalk buffering added 7,660 buffers at the
top's global route, against 53 without it, and overflowed. No limit asks for
it, so it is off at every level.

Global routing left overflow at the lane's link pins under the macros (93),
in the merge (2) and in the top's channel under lane 1 (62). Detailed routing
was started anyway and finished with no router violation at every level. The
top's 10.8 um channels routed only with more global-route capacity on the
horizontal layers (an adjustment of 0.10 in place of the platform's 0.25).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - lane
     - merge
     - top
   * - bench, coverage
     - pass (100% lines and branches)
     - pass
     - pass (bench run of its own)
   * - mutants
     - fail, 80% (bench since improved: 90%)
     - pass, 93%
     - pass, 93%
   * - gatesim
     - pass
     - fail: the lane's RTL checks fired from random starts
     - fail, the same cause
   * - setup / hold slack
     - +68.7 / +10.5 ps
     - +44.7 / +3.8 ps
     - pass
   * - electrical
     - pass
     - fail: 18 pins at 354 ps slew (limit 320), ``vec_credit`` unbuffered
     - fail: 49 pins over the slew limit
   * - IR drop
     - 0.58% (limit 1.0%)
     - 0.18% (limit 1.0%)
     - VDD 3.81%, VSS 5.27% (limit 1.5%)
   * - routing, DRC, LVS
     - pass
     - pass
     - routing pass; decks not reached
   * - record
     - fail: no recorded row
     - fail: no recorded row
     - not reached

Lines from the reports::

  FAIL  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught
  electrical | slew/func/SS | 18 pins over; worst rebuffer3376/A 0.3543 ns (at most 0.32)
  gatesim | synth/test=workload | fails from seed1, seed2, seed3, ones:
        Assertion failed in prs_tb.dut.u_lane0.u_retire.a_credit_count:
        lane credit count 7 above 3

The gate-level failures come from the lane's RTL assertions, which run when
the lane is simulated as RTL beside the merge's netlist. From a random start
state they fired before the reset had acted. The lane's checks now wait for
the first reset (commit ``4b75880``), and the merge's gate-level check then
passed, 24 of 24 items (``signoff run signoff/prs_merge.toml --only
gatesim``). The top's has not been rerun. The top's drop sits over lanes 1 and 3,
where too few M7 straps and M6-M7 vias feed the partitions' M6 supply pins.

The kit's SRAM models give 24.1 mW per lane against the specification's
budget of 20.4 mW, so the lane's drop was analysed at more than the budget
and still passed. These SRAM figures are estimates, because the kit's views
are placeholders.

The offset-update stage of the lane has 74.6 ps of setup slack at SS after
routing, against the 83.3 ps planned for the lane ECO (read with OpenSTA on
the sign-off run's netlist and parasitics).

Not run: the top's decks and levels check, flat timing across the hierarchy,
the clock and SRAM power reports on the routed results, and every check
after the assertion change.
