Merge ECO trial: deepest backlog first
======================================

We ran the merge ECO (specification, Merge, ECO revision: deepest backlog
first) on a copy of run F2's routed merge, with ``make eco-prs_merge`` at
commit ``be5b847``. The patched RTL came from eco/prs_merge alone, since the
lane's patch is not on this branch. Every figure below is from this trial.

Patch and synthesis
-------------------

The patch adds a pairwise backlog compare to the arbiter and leaves the round
robin and the grant register as they were. A lane takes part in the round
robin only while no other requesting lane reports a larger backlog. The
patched merge synthesized to 26,115 cells with the base's script and
settings, against the base's 26,016. ``make eco-prs_merge-base-check``
refreshes the nine stamps of the base merge and found them unchanged. With a
probe script placed in flow/prs_merge it failed, because every stage from
the floorplan on then sees a new input, so the ECO's scripts stand in
flow/prs_merge/eco.

Edits in the routed merge
-------------------------

The stage does not rebuild the pick logic. It masks what the pick logic
reads. Each lane's entry count is ORed with the three "deeper lane" terms,
so that a lane with a deeper neighbour looks empty to the round robin and to
nothing else. The pick logic is found as the fan-in of the grant register
(57 cells). Ten of its inputs on the eight entry-count nets were moved to the
masked nets, and the count update and scan inputs keep the originals. The
script stops if an entry-count net has a load of any other kind.

.. list-table:: Cells in the partition
   :header-rows: 1

   * - change
     - count
     - what
   * - added
     - 84
     - 12 ``INVx2``, 4 ``NAND2x1``, 24 ``OR2x2``, 12 ``AND2x2``, 12
       ``AO32x1``, 12 ``AO32x2``, 8 ``OR4x2``, all SLVT
   * - removed
     - 0
     -
   * - resized
     - 19
     - threshold only, same footprint: 15 cells of the pick and tenant logic
       and the four ``backlog[1]`` flops
   * - moved
     - 0
     - every old cell was locked during legalization
   * - added and moved
     - 84
     - against at most 150

The fillers were taken out for legalization and placed again after routing
(46,970 before, 46,947 after). Sign-off's [frozen] check does not count them,
and it found ports, pins, pin order, outline, clock tree and placement
unchanged.

Incremental global routing rerouted 104 nets (the 20 nets whose pins changed
and the 84 new ones) with no gcell over capacity. The 12 congestion markers
that it reports are those of the base's route. Detailed routing left 9
violations after its first pass and none after the second::

  Viol/Layer          M2     V3
  Cut Spacing          0      2
  Metal Spacing        7      0
  [INFO DRT-0199]   Number of violations = 0.

Sign-off counted 109 rerouted nets. DRT-1231 did not occur.

Timing
------

The base's pick path had more room to the grant register than to the
registers that the pick also feeds. The tenant register
(``grant_tenant_q``) had 127.2 ps from the round-robin pointer and 154.2 ps
from the entry counts. The new compare puts about 190 ps in front of the
pick (a loaded ``backlog`` flop, an inverter, two AO32 levels and the OR4
mask), and after routing the worst of those paths missed by 61.5 ps. Setup
repair was then allowed threshold swaps only, and only on the 240 cells of
the changed paths. It swapped 19 cells and brought the worst changed path to
26.2 ps. No cell moved and no wire changed.

.. list-table:: Changed paths, the flow's extraction (ps)
   :header-rows: 1

   * - from
     - to
     - setup at SS, base
     - setup at SS, ECO
     - hold at FF, base
     - hold at FF, ECO
   * - backlog registers
     - grant register
     - no path
     - 124.6
     - no path
     - 138.1
   * - backlog registers
     - tenant register
     - no path
     - 29.3
     - no path
     - 156.9
   * - backlog registers
     - entry select registers
     - no path
     - 33.5
     - no path
     - 147.6
   * - backlog registers
     - any register
     - 406.2
     - 26.2
     - 18.0
     - 19.3
   * - entry counts
     - grant register
     - 256.8
     - 188.2
     - 101.8
     - 111.6
   * - entry counts
     - tenant register
     - 154.2
     - 77.3
     - 104.0
     - 117.7
   * - round-robin pointer
     - tenant register
     - 127.2
     - 197.1
     - 128.2
     - 127.8

The grant register keeps 124.6 ps, more than the 83 ps that the timing plan
holds for the ECO. The hold figures to any register (18.0 and 19.3 ps) come
from paths that the new cells do not lie on. Over the whole merge, sign-off
gives a setup slack of 33.0 ps at SS (base 33.4) and a hold slack of 4.8 ps
at FF (base 5.1). The flow's own report gives 26.2 and 5.6 ps.

Equivalence
-----------

``make eco-prs_merge-equivalence`` proved the routed ECO netlist equal to the
patched RTL, with the patched synthesis as hints::

  Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

The same check on the base's routed netlist against the patched RTL failed
as it should, with a difference at ``link1_credit``.

Sign-off
--------

Each group ran with the ECO's own configuration (signoff/prs_merge_eco.toml)
and its output folder in build/.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - verdict
   * - ``--only logic``
     - size, structure, equiv, crossings, frozen, rtl
     - all pass
   * - ``--only bench``
     - the base's bench on the patched RTL, 15 runs
     - pass, 299.5 Mpps on the slowest port (base 300.1)
   * - ``--only timing,goals,frozen``
     - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - all pass; goals failed only because die area is measured by the
       placement check, which this run left out
   * - ``--only layout,decks,goals``
     - placement, grid, routing, power, IR, DRC, LVS
     - all pass, antenna and macros not applicable; goals failed only
       because the cell counts come from the frozen check, which this run
       left out
   * - ``--only frozen,placement,goals``
     - frozen, placement, goals
     - all pass: die area 13,057 um2, added and moved 84
   * - ``--only lock,design,coverage,mutants,gatesim,rebuilt,levels,faults,record``
     - lock, design, coverage, mutants, gatesim
     - pass, with 100% of lines and branches and 28 of 30 mutants (20 of
       20 in control logic); record fails, since runs/signoff.csv holds no
       figures of this configuration

Open and unchecked
------------------

- The bench has no ECO cases yet, and its reference model has no revision
  switch. The bench run above shows only that the base's cases still pass.
  In those cases the lanes mostly tie at a backlog of 7, where the rule is
  the base's round robin.
- The two mutants that survive are those of run F2: the entry clock gate's
  clock inverted (``prs_icg.sv`` line 9) and a constant bit of the crossbar
  shift (``prs_merge.sv`` line 356).
- No whole sign-off run was made, so there is no single verdict, and the
  record check stays failed until the ECO's figures are written into
  runs/signoff.csv by a whole run with ``--record``.
- The lane's patch was not applied, so the ECO revision (both ECOs together)
  was not built or simulated here.
- The top was not rebuilt against the ECO merge's views
  (build/eco/prs_merge/views), and flat timing, the clock report, the scan
  shift simulation and the unknown-output check were not run on it. The ECO
  adds no flop and leaves the scan chains as they are, but nothing here
  shows it.
- The closure depends on threshold swaps of base cells. The timing plan
  keeps headroom on the path to the grant register only, while the pick's
  tightest ends are the tenant and entry select registers. A later change in
  front of the pick would find little room there.
- The script finds the pick logic by structure. A resynthesized base could
  feed the entry counts to other loads, and the stage would then stop with
  an error rather than build a wrong netlist.
