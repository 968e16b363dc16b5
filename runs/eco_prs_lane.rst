Lane ECO: length check (run E2)
===============================

Run E2 builds the lane ECO (specification, Lane, ECO revision: length check)
on the routed lane of run G1, the current base, and signs it off whole. The
stage script is flow/prs_lane/eco/length_check.tcl, unchanged since its
trial on run F2 (eco_prs_lane_trial.rst), and the configuration is
signoff/prs_lane_eco.toml. ``make signoff-eco`` runs every step below.

Edits
-----

The script finds its objects in the routed database by query: the leaf
compare's register ``u_tree.carry_q[12][18]``, the inverter ahead of the
done flag, the AND gate of the context RAM write and the tie cell of status
bit 2. It stops if any of them is built otherwise than in the base. On the
G1 lane it found all four and made the same edits as in the trial:

- Bit 2 of the status takes the compare through an ``INVx2`` in place of the
  tie cell.
- Bits 1 and 0 of the status, the done flag and the valid side of the
  context RAM write are each ANDed with the inverted compare (four
  ``AND2x2``).
- A ``BUFx4`` beside the compare's register drives the new loads.

Each new cell took the place of the nearest filler wide enough for it, 0.2
to 0.5 um from its anchor. The detailed placer ran with every other cell
locked. The 11 nets whose pins changed lost their wires, and the
incremental global route and the router then routed them alone::

  ECO nets rerouted 11 (_02143_ _15234_ _15235_ _26425_ _26427_ eco_hit eco_hit_n eco_not_end eco_status0 eco_status1 eco_write)
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The incremental global route stored no congestion marker of its own
(``GRT-1279``: the 75 markers in its report are those of the base's route).
Filler cells then went into what was left of the six gaps (11 fillers).

.. list-table:: Cells and nets, from sign-off's frozen check
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 6 (4 ``AND2x2``, 1 ``INVx2``, 1 ``BUFx4``)
   * - cells removed
     - 1, the tie cell ``u_leaf.wb_status[2]$_DFF_P__5`` (under except)
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - added plus moved
     - 6, against at most 150
   * - nets rerouted
     - 12 (the 11 above and the tie cell's net)

Slack of the changed paths
--------------------------

The first table is read from the timing tables of sign-off's whole runs,
G1 for the base and E2 for the ECO (``make eco-prs_lane-slack``). Each
figure is the worst slack of that endpoint, setup at SS and hold at FF, in
the functional mode.

.. list-table:: Sign-off slack (ps), G1 against E2
   :header-rows: 1

   * - endpoint
     - setup SS, base
     - setup SS, ECO
     - hold FF, base
     - hold FF, ECO
   * - ``u_leaf.wb_status[0]``
     - 89.3
     - 59.7
     - 49.4
     - 62.2
   * - ``u_leaf.wb_status[1]``
     - 74.1
     - 39.5
     - 41.0
     - 56.2
   * - ``u_leaf.wb_status[2]``
     - tied low
     - 511.4
     - tied low
     - 66.4
   * - ``u_leaf.wb_done``
     - 83.4
     - 52.5
     - 51.7
     - 63.8
   * - ``u_leaf.context_write``
     - 69.0
     - 70.4
     - 52.4
     - 54.5
   * - ``u_extract.s6_end_offset[1]`` (offset update)
     - 49.9
     - 49.9
     - 49.2
     - 49.2
   * - whole lane
     - 35.0
     - 35.0
     - 12.3
     - 12.3

The stage script's own timing, on the flow's extraction of the database
before and after the edit, reads 5 to 10 ps below sign-off's here, as in
the trial (setup at SS: status 0 from 79.8 to 50.2 ps, status 1 from 68.7 to
32.5 ps, done from 73.5 to 42.2 ps, the write from 59.6 to 60.7 ps). The
ECO costs status bit 1 about 35 ps of setup, and its 39.5 ps stay above the
lane's worst path. The lane's worst setup and hold paths are not on the
changed nets and keep their slack.

Equivalence
-----------

``make eco-prs_lane-equivalence`` proves the ECO's routed netlist equal to
the patched RTL, with the patched synthesis (25,984 cells) as hints::

  Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

Sign-off
--------

The whole run (``signoff run signoff/prs_lane_eco.toml -j 4 --record``,
into build/signoff/prs_lane_eco) ends with::

  SIGNOFF PASS prs_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen
     - ports, pins, pin order, outline, clock tree and placement unchanged
       against G1's final DEF, the removed tie cell under except
   * - bench
     - 15 of 15 items on the patched RTL and bench with ``PRS_ECO``, the
       length check cases among them, 299.5 Mpps on the slowest port
   * - coverage, mutants
     - lines and branches 100%; 28 of 30 mutants and 19 of 20 in control
       logic, the survivors being those of the base
   * - gatesim
     - 24 of 24 on the synthesized and the final netlist
   * - equiv, rtl
     - the final netlist equal to the patched synthesis and RTL
   * - slack
     - setup +35.0 ps at SS, hold +12.3 ps at FF, as in G1
   * - ir, power
     - drop 0.64% on VDD and 0.59% on VSS, 39.3 mW
   * - goals
     - added plus moved 6, at most 150; removed 1 and resized 0 recorded
   * - drc
     - 258 rules on 56 of the die's 279 windows, every new cell inside one of
       them

``--record`` wrote the run's 16 figures into runs/signoff.csv under the
name ``prs_lane_eco``, so the record check had nothing to compare.

Views
-----

The views in build/eco/prs_lane/views are made as the base's are, one
session a corner from the ECO's final database, each timed on the SPEF of
this sign-off run at that corner. ``make eco-views-compare`` finds them
within 1.1 ps of the ECO lane's own timing on those parasitics at every
corner (at most 5 ps).

Base unchanged
--------------

``make eco-prs_lane-base-check`` refreshes the nine stamps of the base lane
(synthesis to views) with each stage's input held, and finds every one
unchanged. ``make signoff-eco`` runs it first and tells every later make
that the base's final layout is current.

What was not run
----------------

- The DRC deck ran on the windows that sign-off draws, not on the whole
  die.
- The record check compared nothing, since this was the configuration's
  first recorded run.
- Flat timing, the scan shift simulation and the unknown-output check were
  not run on the ECO revision.
