Merge ECO: deepest backlog first (run E2)
=========================================

Run E2 builds the merge ECO (specification, Merge, ECO revision: deepest
backlog first) on the routed merge of run G1, the current base, and signs it
off whole. The stage script is flow/prs_merge/eco/deepest_backlog.tcl,
unchanged since its trial on run F2 (eco_prs_merge_trial.rst), and the
configuration is signoff/prs_merge_eco.toml. The stage now runs in a flow
folder of its own (build/eco/prs_merge/flow), as the lane's does, and
nothing is written under the base's build.

Edits
-----

The script masks what the pick logic reads and leaves the round robin and
the grant register as they are. The pick logic is found as the fan-in of the
grant register (57 cells, as on F2). Each lane's entry count is ORed with
the three terms that say another requesting lane has a larger backlog, so
that a lane with a deeper neighbour looks empty to the round robin alone.
Twelve inputs of the pick logic on the eight entry-count nets moved to the
masked nets (ten on F2). The count update and the scan inputs keep the
originals, and the script stops if an entry-count net has a load of any
other kind.

Every new cell (84, all SLVT) went to the centre of the cells it connects,
and the detailed placer legalized them with every old cell locked. The
fillers came out for legalization and went back after routing. The
incremental global route rerouted 104 nets (the 20 whose pins changed and
the 84 new ones) with no gcell over capacity, and the router cleared its
four spacing violations on M2 in two passes::

  [INFO GRT-0014] Routed nets: 104
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

On the flow's extraction of the routed result, the changed paths missed
setup at SS by 59.2 ps on 83 endpoints, the worst at the tenant register
(``grant_tenant_q[2]``). Setup repair was then allowed threshold swaps
alone, on the 241 cells of the changed paths. It swapped 26 cells and left
28.8 ps. No cell moved and no wire changed.

.. list-table:: Cells and nets, from sign-off's frozen check
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 84 (12 ``INVx2``, 4 ``NAND2x1``, 24 ``OR2x2``, 12 ``AND2x2``, 12
       ``AO32x1``, 12 ``AO32x2``, 8 ``OR4x2``)
   * - cells removed
     - 0
   * - cells resized
     - 26, threshold only with the same footprint: 19 gates of the pick and
       tenant logic (one to SLVT, the rest to LVT) and seven ``backlog``
       flops to LVT
   * - cells moved
     - 0
   * - added plus moved
     - 84, against at most 150
   * - nets rerouted
     - 105 (104 by the router's own count)

Slack of the changed paths
--------------------------

The pick ends at the grant, tenant and entry select registers. The first
table is read from the timing tables of sign-off's whole runs, G1 for the
base and E2 for the ECO (``make eco-prs_merge-slack``): the worst slack of
each group of endpoints, setup at SS and hold at FF, in the functional mode.

.. list-table:: Sign-off slack (ps), G1 against E2
   :header-rows: 1

   * - endpoints
     - setup SS, base
     - setup SS, ECO
     - hold FF, base
     - hold FF, ECO
   * - grant register
     - 243.3
     - 132.0
     - 79.2
     - 79.9
   * - tenant register
     - 134.1
     - 42.9
     - 68.3
     - 68.3
   * - entry select registers
     - 162.9
     - 56.8
     - 76.6
     - 76.6
   * - whole merge
     - 30.3
     - 30.4
     - 3.0
     - 3.0

The second table is the flow's own extraction of each final database
(``make eco-prs_merge-paths``), by start group, which sign-off's tables do
not give.

.. list-table:: Flow's timing of the changed paths (ps)
   :header-rows: 1

   * - from
     - to
     - setup SS, base
     - setup SS, ECO
     - hold FF, base
     - hold FF, ECO
   * - backlog registers
     - grant register
     - no path
     - 120.7
     - no path
     - 140.1
   * - backlog registers
     - tenant register
     - no path
     - 31.6
     - no path
     - 158.5
   * - backlog registers
     - entry select registers
     - no path
     - 37.1
     - no path
     - 150.6
   * - entry counts
     - grant register
     - 264.5
     - 172.5
     - 97.8
     - 106.8
   * - entry counts
     - tenant register
     - 152.6
     - 88.0
     - 116.1
     - 127.9
   * - round-robin pointer
     - tenant register
     - 119.3
     - 173.0
     - 128.0
     - 127.0

The new compare puts about 190 ps in front of the pick. The grant register
keeps 132.0 ps at sign-off, more than the 83 ps that the timing plan holds
for the ECO, but the tenant register keeps only 42.9 ps, and then only with
the 26 threshold swaps. The merge's worst setup and hold paths are not on
the changed nets.

Equivalence
-----------

``make eco-prs_merge-equivalence`` proves the ECO's routed netlist equal to
the patched RTL, with the patched synthesis as hints::

  Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

Sign-off
--------

The whole run (``signoff run signoff/prs_merge_eco.toml -j 4 --record``,
into build/signoff/prs_merge_eco) ends with::

  SIGNOFF PASS prs_merge_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen
     - ports, pins, pin order, outline, clock tree and placement unchanged
       against G1's final DEF, with nothing excepted
   * - bench
     - 15 of 15 items on the patched RTL and bench with ``PRS_ECO``, the
       backlog order cases among them, 299.5 Mpps on the slowest port
   * - coverage, mutants
     - lines and branches 100%; 28 of 30 mutants and 20 of 20 in control
       logic, the survivors being those of the base
   * - gatesim
     - 24 of 24 on the synthesized (26,115 cells) and the final netlist
   * - equiv, rtl
     - the final netlist equal to the patched synthesis and RTL
   * - slack
     - setup +30.4 ps at SS, hold +3.0 ps at FF (G1: +30.3 and +3.0 ps)
   * - ir, power
     - drop 0.16% on VDD and 0.13% on VSS, 4.81 mW
   * - goals
     - added plus moved 84, at most 150; removed 0 and resized 26 recorded
   * - drc
     - 258 rules on 36 of the die's 147 windows, every new cell inside one of
       them

``--record`` wrote the run's 16 figures into runs/signoff.csv under the
name ``prs_merge_eco``, so the record check had nothing to compare.

Views
-----

The views in build/eco/prs_merge/views are made as the base's are, one
session a corner from the ECO's final database, each timed on the SPEF of
this sign-off run at that corner. ``make eco-views-compare`` finds them
within 0.9 ps of the ECO merge's own timing on those parasitics at every
corner (at most 5 ps).

Base unchanged
--------------

``make eco-prs_merge-base-check`` refreshes the nine stamps of the base
merge with its outputs held, and finds every one unchanged. ``make
signoff-eco`` runs it first and tells every later make that the base's final
layout is current.

What was not run
----------------

- The DRC deck ran on the windows that sign-off draws, not on the whole
  die.
- The record check compared nothing, since this was the configuration's
  first recorded run.
- The closure rests on threshold swaps of base cells, and the tenant and
  entry select registers keep 43 to 57 ps. A later change in front of the
  pick would find little room there.
- The merge's hold stays at +3.0 ps at FF, on paths that the ECO does not
  touch. Flat timing across the levels was not run on the ECO revision.
