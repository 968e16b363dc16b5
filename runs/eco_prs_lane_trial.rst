Lane ECO trial: length check
============================

Run E1 tried the lane ECO (the length check, with ``TRUNC`` at the head of
the status priority) on a copy of run F2's routed lane. The patch is
eco/prs_lane/length_check.patch, the stage script
flow/prs_lane/eco/length_check.tcl (commit ``537116d``), and the sign-off
configuration signoff/prs_lane_eco.toml. The targets are
``eco-prs_lane-route``, ``eco-prs_lane-final``, ``eco-prs_lane-views``,
``eco-prs_lane-equivalence`` and ``eco-prs_lane-signoff``.

What the base gives
-------------------

The base already makes the truncation compare in the offset-update stage
(``u_extract.s6_overrun_hit``) and carries it through the tree to the leaf
cycle apart from the sticky flag (``u_tree.carry_q[12][18]``). It also keeps
the flop of status bit 2 (``u_leaf.wb_status[2]``), whose input is tied low,
and every result and metadata flop behind it. The ECO therefore touches only
the leaf cycle and adds no flop. The offset-update stage is left as it is.

The patch makes the compare end the parse and take the head of the
priority. In the routed netlist that is:

- Bit 2 of the status takes the compare through an inverter, in place of
  the tie cell.
- Bits 1 and 0 of the status are ANDed with the inverted compare.
- The done flag sees the compare through an AND ahead of its inverter.
- The context RAM write is ANDed with the inverted compare on its valid
  input, so that the lane's worst setup path (the write from the leaf
  compare) gains no gate.
- A buffer beside the compare's register drives the new loads.

Each new cell took the place of the nearest filler wide enough for it,
beside its load (the buffer beside its driver). The detailed placer ran with
every other cell locked and moved nothing. The touched nets lost their wires
in an incremental global route, and the router then routed them.

Cause and fix of the one failure
--------------------------------

The first layout of the trial had no buffer, and the compare's register
(an ``SDFHx1`` at x = 108 um) drove the new gates at x = 175 um and the
status flop at x = 243 um itself. Sign-off's electrical check failed on that
net at SS::

    fail slew/func/SS: 8 pins over; worst eco_hit_inverter/A 0.4399 ns (at most 0.32)

A ``BUFx4`` was added beside the register for the new loads, and the
register keeps only its two old loads. The second layout passes the check.
That first layout also showed that our own script's session timed slack but
not slew. It now prints the slew and load violators after the edit.

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - cells added
     - 6 (4 ``AND2x2``, 1 ``INVx2``, 1 ``BUFx4``)
     - sign-off frozen check
   * - cells removed
     - 1 (the tie cell of status bit 2)
     - sign-off frozen check
   * - cells resized
     - 0
     - sign-off frozen check
   * - cells moved
     - 0
     - sign-off frozen check; the script's own count of start cells also 0
   * - added plus moved
     - 6, against at most 150
     - goal ``eco_cells_changed``
   * - nets rerouted
     - 12 (sign-off), 11 named by the script plus the deleted tie net
     - sign-off frozen check, route.log
   * - filler cells
     - 6 removed under the new cells, 8 placed in the rest of their gaps
     - route.log

Slack of the changed paths
--------------------------

The first table is the stage script's own timing, on the layout tool's
extraction of the routed lane before and after the edit. It reads 6 to 10 ps
below sign-off's on the same layout.

.. list-table:: Stage script's timing (ps), setup at SS, hold at FF
   :header-rows: 1

   * - endpoint
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``u_leaf.wb_status[0]``
     - 88.3
     - 56.9
     - 37.1
     - 50.0
   * - ``u_leaf.wb_status[1]``
     - 90.9
     - 59.5
     - 26.3
     - 39.6
   * - ``u_leaf.wb_status[2]``
     - tied low
     - 503.8
     - tied low
     - 71.1
   * - ``u_leaf.wb_done``
     - 68.4
     - 41.0
     - 50.3
     - 62.3
   * - ``u_leaf.context_write``
     - 36.6
     - 37.1
     - 30.1
     - 38.3
   * - ``u_extract.s6_end_offset[1]`` (offset update)
     - 49.3
     - 49.3
     - 68.4
     - 68.4
   * - whole lane
     - 36.6
     - 37.1
     - 7.6
     - 7.6

.. list-table:: Sign-off's setup slack at SS (ps), run F2 against run E1
   :header-rows: 1

   * - endpoint
     - F2
     - E1
   * - ``u_leaf.context_write``
     - 46.4
     - 47.0
   * - ``u_leaf.wb_done``
     - above 57.4
     - 50.7
   * - ``u_extract.s6_end_offset[1]``
     - 55.9
     - 55.9
   * - whole lane, setup
     - 46.4
     - 47.0
   * - whole lane, hold (FF, ``u_retire.link_meta[24]``)
     - 7.5
     - 7.5

``wb_done`` was not among the five worst setup endpoints of run F2, whose
fifth is 57.4 ps. The offset-update stage keeps its 55.9 ps, because the
ECO adds nothing there. Its 83.3 ps plan is therefore not needed by this
ECO, and the stage's shortfall against the plan stays an open item of the
base.

Routing
-------

The incremental global route stored no congestion marker of its own
(``GRT-1279``: the 84 markers in its report are those of the base's route),
so the touched nets routed without overflow. The router ended with no
violation and the antenna check found none::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Equivalence
-----------

``make eco-prs_lane-equivalence`` proves the ECO's netlist equal to the
patched RTL, with the patched synthesis as hints, as ``ci-equivalence``
does for the base::

    Verdict: EQUIVALENT (exit 0)

The same target run once on the base's routed netlist against the patched
RTL ends with ``NOT-EQUIVALENT (exit 1)`` at the context RAM's write
enable, as it must. The patched synthesis (25,910 cells) runs the base's
script and settings. The base's own synthesis, repeated with the same thread
count, gives a netlist identical to run F2's.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - groups
     - verdict
   * - logic, placement, goals
     - SIGNOFF PARTIAL, every check passed (size, structure, crossings,
       frozen, equiv, rtl, placement, goals)
   * - timing, layout, decks
     - SIGNOFF PARTIAL, every check passed (placement, grid, lvs,
       electrical, parasitics, slack, corners, routing, power, macros,
       clocks, sdc, constrained, exceptions, ir, drc), antenna N/A for the
       kit
   * - bench on the patched RTL
     - FAIL, 2 of 12 runs pass (see below)

Both runs read the second layout (commit ``537116d``). The first layout,
without the buffer, had passed every check of the same groups but the
electrical one, with sign-off's setup slack at 46.0 ps (``wb_done``).

The frozen check keeps ports, pins, pin order, outline, clock tree and
placement against run F2's final DEF. Its one change, the removed tie cell,
is listed under ``except``.

Base unchanged
--------------

``make eco-prs_lane-base-check`` refreshes each stamp of the base lane with
its stage input held and finds all nine (synth to views) unchanged. A probe
copy of the stage script as flow/prs_lane/eco_probe.tcl changed every stamp
from the floorplan on, because the flow's stamps read every script in
flow/prs_lane/. The ECO script is kept in flow/prs_lane/eco/ for that
reason.

The first version of that check put the saved stamps back without their
dates, so that the next ``make eco-prs_lane-final`` rebuilt the copied base
lane from synthesis to GDS. The rebuild gave a synthesized netlist, routed
DEF, final DEF and final database identical to run F2's, and a GDS that
differs only in its date fields. The check now keeps the stamps' dates, and
a second ``make eco-prs_lane-final`` rebuilds nothing.

What failed or stays unchecked
------------------------------

- The bench of the base, run by sign-off on the patched RTL and bench
  copies, fails 10 of its 12 runs (workload and registers pass).
  Every miss printed (120 of them) is a packet whose base outcome carries
  the overrun flag, which the ECO now ends with status 4. The reference
  model has no ECO revision yet, and the ECO's own cases are not written.
  The patched RTL is therefore not tested against the specification's
  length check cases.
- Coverage, mutants and gate-level simulation were not run on the ECO.
- The DRC deck ran on 56 of the die's 279 windows, as sign-off draws them,
  so the windows that hold the new cells may not have been checked.
- The views in build/eco/prs_lane/views were written but no top was made
  or timed against them, and flat timing was not run.
- Only the lane ECO is in the patched copy. The merge ECO was not applied
  with it.
