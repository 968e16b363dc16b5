Reset look-back, hand-off constraints and the five-level clock span
==================================================================

This round mends a lane check that failed after a minimum-length core reset
at six tree levels, and the three failures that the line-rate grid left
behind in runs R5 and RL6: the hand-off check at FF, the hand-offs that were
not built, and the five-level top's clock span at FF. Only the five-level
top was laid out again. The four-level layouts are R5's.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - what it gave
   * - BD6
     - ``761c788`` (before), ``26be54b`` (after)
     - ``make bench-depth6``
     - the bench's ``core_reset`` and ``both_resets`` tests at
       ``PRS_TREE_LEVELS=6`` with ``+period_ns=4``
   * - HO7
     - ``1340422``
     - ``make handoff handoff-check REVISION="base eco"`` on R5's build
     - both four-level revisions' hand-off with the new SDC reference
   * - TB1
     - ``c8af34a``
     - flow/trunk_balance.tcl in a session on RL6's routed five-level top,
       timed again on RL6's sign-off SPEF
     - the trunk's threshold swaps tried on the routed layout, before any
       new layout
   * - RL7
     - ``c8af34a`` for the layout, ``1340422`` for the sign-off runs
     - ``make final-prs_top5``, then each level's sign-off with
       ``SIGNOFF_ARGS=--record``, the ECO top's GDS and sign-off, and the
       own checks, all with ``VARIANT=5`` on RL6's build
     - the five-level top laid out again with the trunk fixes, and every
       five-level configuration signed off again
   * - R6
     - ``1340422``
     - each four-level level's and ECO level's sign-off with
       ``SIGNOFF_ARGS=--record`` on R5's build
     - the four-level design signed off again on R5's layouts, since the
       RTL's checks changed
   * - HO8, HO9
     - ``08de751``
     - ``make handoff handoff-check`` for each revision, on R6's build and
       with ``VARIANT=5`` on RL7's
     - both revisions' hand-off at both depths, on the final runs

Loop checks across a reset (BD6)
--------------------------------

The lane asserts that a transition picked in cycle 0 writes back in cycle
``LOOP_CYCLES - 1`` (``a_loop_complete``) and that every write-back had such
a pick (``a_loop_latency``). Both look back ``LOOP_CYCLES - 2`` cycles with
``$past`` and were disabled only while the reset was high in the present
cycle. The interface's minimum core reset is 16 ``clk`` cycles, and at six
tree levels the look-back is 16 cycles, so the first check reached a pick
made before the reset, which the reset had rightly cleared. At four and five
levels (12 and 14 cycles) the look-back ended inside the reset. The
retirement's credit check (``a_send_credit``) looked back one cycle, into
the reset's last cycle.

Each check now counts only cycles after the last reset: the lane keeps a
count of cycles since it left reset, up to the longest look-back, and the
retirement a flag for the cycle after reset. Where the look-back is the
consequent, the check also requires that no write-back or send comes
before the count allows it.

::

  before (761c788)
  ERROR: rtl/lane/prs_lane.sv:596: a transition did not write back 17 cycles after its pick
         Time: 13274000  Scope: prs_tb.dut.u_lane0.a_loop_complete
  bench at six levels: FAIL, core_reset (build/checks/depth6/core_reset.log)
  bench at six levels: FAIL, both_resets (build/checks/depth6/both_resets.log)
  after (26be54b)
  bench at six levels: core_reset passes
  bench at six levels: both_resets passes

.. list-table::
   :header-rows: 1

   * - test at six levels, ``+period_ns=4``
     - before
     - after
   * - ``core_reset``
     - fails in lanes 0 and 3, 13.27 us
     - passes
   * - ``both_resets``
     - fails in lanes 1 and 2, 15.84 us
     - passes

The checks are not synthesized. Synthesis of every level from the mended
RTL gave the netlists of R3 byte for byte at four levels (``make
depth-netlists``) and those of RL6 at five, and the lane's equivalence
check of its placed netlist against the new RTL passes. Three planted
faults, each in a copy of the RTL, fired the mended checks: a write-back in
the first cycle after reset (``a_loop_latency`` at six levels), a dropped
transition of context 3 (``a_loop_complete`` at four levels, bench
``workload``) and a send in the first cycle after reset
(``a_send_credit``). The locked bench ran unchanged at four and five levels
(sign-off's bench, coverage and mutants).

Hand-off constraints at FF (HO6, HO7)
-------------------------------------

Each mode's delivered SDC was the one written at SS, and each budget named
sign-off's reference register at SS, the register nearest the mean clock
arrival at that corner. Sign-off takes that register anew at each corner,
while a chip times one SDC at every corner. At FF, SS's ``pclk`` register
(``u_apb.g_data[2].value_q[30]``) stood 5.3 ps from FF's mean, and the
check's constraints session, which times the netlist with the delivered
SDC, missed sign-off by up to 5.3 ps on 171 APB ports (HO6).

Each constraints session now also writes every register's early and late
arrival, whose mean must equal the helper's, and the assembly names for
each clock one register for all three corners, given with its distance in
the SDC's header. HO7 took the register whose largest distance from the
mean over SS, TT and FF was least. On the five-level top that register
stood 2.2 ps off the mean at worst but 5.0 ps off in early arrival at TT
from sign-off's register there, since hold counts from the early arrival,
and the check passed at exactly its 5 ps (HO9's first pass). From HO8 on,
the register is the one whose early and late arrivals lie nearest those of
sign-off's register at each corner.

.. list-table:: Hand-off check, constraints and view sessions against the netlist session, worst over both modes (ps)
   :header-rows: 1

   * - run
     - top
     - SDC's registers, ``clk`` / ``pclk``
     - constraints, SS / TT / FF
     - view, worst
     - verdict
   * - HO6
     - four-level base
     - sign-off's at SS
     - within 5 / within 5 / 5.3
     - 4.7
     - fails at FF
   * - HO7
     - four-level, both revisions
     - nearest the mean, 1.0 / 1.1 off it
     - 1.6 / 0.9 / 1.1
     - 4.7
     - passes
   * - HO9, first pass
     - five-level base
     - nearest the mean, 2.2 / 1.9 off it
     - within 5 / 5.0 / within 5
     - 2.6
     - passes at the limit
   * - HO8
     - four-level, both revisions
     - nearest sign-off's, 1.0 / 1.6 off
     - 1.6 / 0.9 / 1.0
     - 4.7
     - passes
   * - HO9
     - five-level, both revisions
     - nearest sign-off's, 4.1 / 2.9 off
     - 2.2 / 4.1 / 1.0
     - 2.6
     - passes

Five-level clock span (TB1, RL7)
--------------------------------

RL6's clock report put the top's own flops 7.8 ps ahead of the earliest lane
at FF, and the means spanned 24.9 ps at SS and 18.6 ps at FF (limit 10 ps).
Its trunk had put every partition within 1.6 ps at SS and 7.3 ps at FF of
the registers at the tree stage. Two causes were traced on RL6's databases:

- The trunk sized each block's chain by the pin's early arrival plus the
  flops' mean latency, and the registers by their mean arrival. The early
  arrival is 5% below the mean under the 5% derates, so every block's flops
  came out late by 5% of its chain's delay, about 14 ps at SS and 8 ps at
  FF.
- The trunk is sized on placement wires. Routed and extracted, the register
  chain came out 3 ps faster at SS, the registers' tree 15 ps faster, and
  the block chains 11 to 18 ps faster, each by its own amount.

.. list-table:: RL6's five-level top, placement wires at the tree stage against sign-off's parasitics, SS (ps)
   :header-rows: 1

   * - arrival
     - tree stage
     - sign-off SPEF
   * - registers' mean
     - 555.0
     - 537.5
   * - ``u_lane0/clk``, early
     - 260.4
     - 241.9
   * - ``u_lane1/clk``, early
     - 261.3
     - 249.9
   * - ``u_lane2/clk``, early
     - 258.6
     - 247.3
   * - ``u_lane3/clk``, early
     - 260.1
     - 246.2
   * - ``u_merge/clk``, early
     - 286.4
     - 273.4

The trunk now sizes the chains by the pin's mean arrival, and a hook after
detailed routing extracts the top and swaps the chains' cells by threshold
alone, which keeps footprints and routes, so that the spans on the extracted
wires come nearest the clock report's limits (40 ps at SS, 10 ps at FF).
Trial TB1 tried the swaps on RL6's routed top and timed the result again on
RL6's sign-off SPEF. A stage swap changes a chain's delay at SS and at FF in
its threshold's ratio, so no chain meets both corners exactly: swaps that
weigh both errors equally level SS and leave FF apart, and swaps that
favour FF throw SS apart. Scoring each swap by the larger span against its
limit balanced the two.

.. list-table:: Trial TB1 on RL6's routed top, spans on RL6's sign-off SPEF (ps)
   :header-rows: 1

   * - swaps chosen by
     - span SS
     - span FF
   * - none (RL6)
     - 24.8
     - 19.1
   * - each chain's errors, SS counted a quarter
     - 32.4
     - 4.0
   * - each chain's errors, both corners alike
     - 2.9
     - 11.7
   * - the larger span against its limit
     - 22.7
     - 5.0

RL7 laid the five-level top out again with both changes. At the tree stage
the trunk put every partition within 2.3 ps of the registers at SS and
1.8 ps at FF. After detailed routing the spans on the flow's extraction were
9.6 ps at SS and 4.9 ps at FF, and four threshold swaps brought them to 7.0
and 1.1 ps. Global routing left an overflow of 14 (M2 3, M3 1, M4 5, M6 4,
M7 1), which detailed routing cleared, and the hold ECO stage added 5 delay
cells.

.. list-table:: Five-level clock report (ps)
   :header-rows: 1

   * - mean latency
     - RL6 SS
     - RL7 SS
     - RL6 FF
     - RL7 FF
   * - top's own flops
     - 537.5
     - 553.8
     - 331.8
     - 337.5
   * - ``u_lane0``
     - 552.9
     - 556.8
     - 339.6
     - 335.9
   * - ``u_lane1``
     - 562.4
     - 555.0
     - 347.6
     - 337.9
   * - ``u_lane2``
     - 559.5
     - 548.0
     - 350.4
     - 336.9
   * - ``u_lane3``
     - 558.2
     - 553.1
     - 346.0
     - 337.1
   * - ``u_merge``
     - 561.0
     - 557.4
     - 340.3
     - 338.0
   * - span (limit 40 at SS, 10 at FF)
     - 24.9
     - 9.4
     - 18.6
     - 2.1

::

  clock report prs_top: SS mean latencies of the partitions span 9.4 ps (at most 40), pass
  clock report prs_top: FF mean latencies of the partitions span 2.1 ps (at most 10), pass

The registers now arrive later at SS, so the trunk's reference R rose from
554.0 to 569.4 ps: its margin counts from the earliest mean arrival that
every chain can reach, which lies 5% above the earliest early arrival. The
link paths of RL7 give span limits of 50 ps at SS (lane 0's link, least
mean-based slack 66.3 ps) and 15 ps at FF (lane 2's link, 33.3 ps), both
looser than DV2's limits, which the clock report keeps.

Flat timing of RL7 passes: +42.4 / +4.0 ps in func and +556.9 / +4.0 ps in
shift. The hold budgets by the specification's rule moved with the
registers: the lanes' table inputs give 38.3 ps (RL6: 20.1) and the merge's
configuration inputs 44.8 ps (RL6: 38.3), still under the 40.6 and 45.6 ps
that the rule asks, and lane 2's reset 23.3 ps, which now meets it
(signoff/pending).

Sign-off and hand-off
---------------------

The RTL's checks are inputs of every sign-off run, so each level of both
depths was signed off again. At four levels (R6) the layouts are R5's and
every figure is R5's to the last digit; runs/signoff.csv did not change. At
five levels (RL7) the partitions are RL6's and give RL6's figures, and the
tops are new.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
     - setup / hold (ps)
     - drop at line rate, worst rail
   * - ``prs_lane``, ``prs_lane_eco``
     - R6
     - SIGNOFF PASS, both
     - +50.4 / +7.9, both
     - 0.71%
   * - ``prs_merge``, ``prs_merge_eco``
     - R6
     - SIGNOFF PASS, both
     - +33.2 / +4.0, +33.5 / +4.0
     - 0.73%, 0.70%
   * - ``prs_top``, ``prs_top_eco``
     - R6
     - SIGNOFF PASS, both
     - +76.5 / +9.1, both
     - 1.44%
   * - ``prs_lane5``, ``prs_lane5_eco``
     - RL7
     - SIGNOFF PASS, both
     - +42.4 / +2.9, +39.4 / +3.2
     - 0.83%
   * - ``prs_merge``, ``prs_merge_eco``
     - RL7
     - SIGNOFF PASS, both
     - +33.2 / +4.0, +33.5 / +4.0
     - 0.73%, 0.70%
   * - ``prs_top5``, ``prs_top5_eco``
     - RL7
     - SIGNOFF PASS, both
     - +44.2 / +8.7, both (RL6: +64.3 / +9.0)
     - 1.39% (VDD 1.18%)

The ECO revision's own checks of RL7 (``make eco-checks VARIANT=5``) give
flat timing of +37.6 / +4.0 ps in func, as RL6's, a clock report span of
9.6 ps at SS and 2.2 ps at FF, and scan shift through every chain; its SRAM
power report fails on the placeholder models, as the base's does. The hand-off of both
revisions at both depths was built on these runs and passes its check in
both modes at every corner (HO8, HO9, table above).

What failed or went unchecked
-----------------------------

- RL7's first sign-off of the five-level top and its ECO top failed only
  their ``levels`` check: the partitions' runs predated the RTL's new
  checks. Every partition was signed off again, then both tops.
- Eight partition sign-offs side by side ran out of memory (47 GB), and the
  system ended R6's ECO merge run; it ran again alone.
- Two ECO sign-off targets started side by side rebuilt the ECO source copy
  at the same time, and one stopped on the copy's patch; its copy was
  compared with a fresh one, which it equalled, and the target ran again.
- The SRAM power report fails at both depths, as before, on the kit's
  placeholder models.
