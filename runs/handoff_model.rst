Hand-off timing model
=====================

The top's timing view is written by the layout tool, one corner a session, from
the routed database on the SPEF of the top's sign-off. Runs HO1 to HO3 found
its hold of ``apb_paddr[2]`` 19.2 to 19.8 ps short of the top's own sign-off
at SS (11.3 ps at TT and 5.9 ps at FF in HO3), and HO1 laid that to the
layout tool's earliest delays through an OA331 and an AO221 gate of the APB
decode, 6 and 10 ps shorter than sign-off's. Runs TM1 and TM2 traced those
delays to a setting of the layout tool's timer and removed the difference.

Both runs read a copy of the baseline build of main at commit ``d45c967``:
every level to GDS and the ``--only timing`` sign-off of each, all three
SIGNOFF PARTIAL with 8 checks passed. Nothing was rebuilt. Run TM1 is ``make
cell-model``, with and without the new setting, at commit ``fb1849c``, and
the path sessions of ``tools/path_timing.tcl`` at commit ``be94440``. Run
TM2 wrote the top's views of that build at commit ``fb1849c`` with and
without the setting and timed them in mode func at SS, TT and FF with the
sessions and comparison of ``make handoff-check``. The sessions ran on 2
threads, except TM2's first pass, which ran three one-thread sessions side by
side.

The path
--------

On the base build the hold path of ``apb_paddr[2]`` at SS runs through the
same two gates as in HO1, the OA331 as placed in synthesis and the AO221
resized to ``AO221x2_ASAP7_75t_SL``. Sign-off's timing (OpenSTA on
sign-off's netlist, SPEF and constraints in mode func, with the arrivals and
slack that the hand-off check's netlist session also reports) against the
layout tool's (``tools/path_timing.tcl`` on the same database, SPEF and
constraints)::

  sign-off      89.61    9.52  499.10 ^ _10899_/B2 (OA331x1_ASAP7_75t_R)
          0.92  19.57   47.23  546.33 ^ _10899_/Y (OA331x1_ASAP7_75t_R)
                32.12    0.81  592.81 ^ _10909_/B1 (AO221x2_ASAP7_75t_SL)
          2.71  21.30   32.42  625.23 ^ _10909_/Y (AO221x2_ASAP7_75t_SL)
                               322.96   slack (MET)
  layout  0.92  19.58   41.35  540.59 ^ _10899_/Y (OA331x1_ASAP7_75t_R)
          2.71  14.15   21.91  608.98 ^ _10909_/Y (AO221x2_ASAP7_75t_SL)
                               305.46   slack (MET)

The gates are 5.9 and 10.5 ps faster in the layout tool with the same input
slews and loads. The faster AO221 also gives a sharper edge, and the inverter
after it (0.7 ps) and the register's hold time (0.5 ps) make up the rest of
the 17.5 ps. The view's 19.2 ps are these and the 1.6 ps that every APB
input's hold loses in the view (see below).

``_10899_`` takes ``apb_paddr[2]`` (buffered) on B2 and, through the
inverter ``_09885_``, on A2, and one net on A1 and B1. ``_10909_`` takes
one net on A1 and B1, and the path enters on it. Synthesis often puts one net
on two pins of a complex gate, as on 3,946 ``AO32x1`` gates of the base lane.

Cause
-----

The layout tool's timer takes two inputs of a gate as one signal where they
are driven by the same net or by a net and its inverter, and times them as
switching together. That is its default, and a command of its own turns it
off (Tools notes, section Timing views). OpenSTA, and with it sign-off,
times every arc by its tables alone. The layout tool's table lookup of each
arc gives the tables' figures, and the shorter delay comes after it.

The causes that the setup could have held were each ruled out in the cases
and on the path:

- Liberty: every session of the cases and of the path read the same 19 SS
  files of the flow's three thresholds, and each gate is in exactly one of
  them. The path sessions read the partitions' SS views as sign-off did.
- Corner, derates and loads: one corner a session, and the same SDC with its
  5% derates in both timers on the path. The cases have no derate, no wire
  and a lumped load; their table figures times 0.95 (47.26 and 32.61 ps) lie
  within 0.2 ps of sign-off's derated delays on the routed nets.
- Units: the kit, the cases and the written models are in ps and fF.
- Pin, edge and conditions: B2 rising to Y rising on the OA331, and A1 or B1
  rising on the AO221, positive unate. The OA331 has 7 arcs from B2 (six with
  a ``when`` and one without), the AO221 8 from A1 and B1. Both timers take
  the earliest and the latest over all of them, which the hand figures do too.
- Table grid and interpolation: the tool's model of each case has its own
  grid, from 0 in slew and load, and reads within 0.05 ps of the tables.

The case
--------

``make cell-model`` holds each gate as it is wired on the path
(tests/cases/cell_model): the OA331 with the inverter on A2 and one port on
A1 and B1, the AO221 with one port on A1 and B1. Each is timed at SS from
the path's port at the gate's input slew on the path and into its load
(89.61 ps and 0.92 fF, 32.12 ps and 2.71 fF) four ways: by hand from the
tables with bilinear interpolation (``scripts/cell_model.py``), by OpenSTA,
by the layout tool with the view sessions' settings, and by OpenSTA on the
model that the layout tool writes of the case. It fails on any figure more
than 0.5 ps from the tables. Run with the layout tool's defaults
(``VIEW_TIMING_TCL=``), it failed::

  cell case oa331: FAIL, largest difference from the tables -6.167 ps (min of router), at most 0.5
  cell case ao221: FAIL, largest difference from the tables -10.669 ps (min of router), at most 0.5

.. list-table:: Earliest and latest delay of each case at SS, run TM1 (ps)
   :header-rows: 1

   * - case
     - tables
     - OpenSTA
     - layout tool, default
     - its model, default
     - layout tool, set
     - its model, set
   * - OA331 B2 rise, min
     - 49.745
     - 49.745
     - 43.578
     - 49.744
     - 49.745
     - 49.744
   * - OA331 B2 rise, max
     - 60.903
     - 60.903
     - 61.294
     - 61.342
     - 60.903
     - 60.952
   * - AO221 A1 and B1 rise, min
     - 34.323
     - 34.323
     - 23.654
     - 33.305
     - 34.323
     - 34.287
   * - AO221 A1 and B1 rise, max
     - 38.515
     - 38.515
     - 41.796
     - 41.418
     - 38.515
     - 38.518

The same OA331 with A2 on a port of its own timed as the tables in both
settings, so the OA331's 6 ps come only with the inverter of B2's signal on
A2. The model of the OA331 case did not carry the shorter earliest delay
even with the defaults, and the model of the AO221 case carried 1.0 of the
10.7 ps. The top's view, whose hold arcs run through the gates, carried the
path's difference in full. Why the cases' models differ from the layout
tool's own timing was not traced.

Decision and fix
----------------

The difference comes from the project's setup, a timer setting that was left
at the layout tool's default, and not from a wrong table, arc or condition.
It is fixed and no ``tool:`` row is needed. ``tools/view_timing.tcl`` turns
the joint timing off, and ``flow/write_views.tcl`` sources it in every view
session: the partitions' placement and final views, the ECO partitions'
views and the top's hand-off views. The views' stamps name the file. The
flow's stages keep the default, so their hold repair still reads such gates
faster than sign-off does. That only adds hold buffers and was not changed.

With the setting, the layout tool's path session gives sign-off's timing::

  layout  0.92  19.58   47.21  546.44 ^ _10899_/Y (OA331x1_ASAP7_75t_R)
          2.71  21.32   32.44  625.37 ^ _10909_/Y (AO221x2_ASAP7_75t_SL)
                               323.01   slack (MET)

The top's view against the netlist
----------------------------------

Run TM2 timed the base build's top views as ``make handoff-check`` does, in
mode func, on the constraints written by the hand-off's own sessions. The
netlist session matched sign-off's table on every port slack (3,434 at SS and
TT, 3,435 at FF). The views were written once with the layout tool's
defaults, which gave the base's partition views byte for byte, and once with
the setting.

.. list-table:: View against the netlist, mode func, run TM2 (ps)
   :header-rows: 1

   * - corner
     - ``apb_paddr[2]`` hold, default
     - ``apb_paddr[2]`` hold, set
     - largest difference, set
     - ports over 5 ps, default / set
     - most optimistic, both
   * - SS
     - -19.2
     - -1.6
     - -4.7 (setup ``vec_data[86]``)
     - 1 / 0
     - +2.7 (hold ``vec_data[336]``)
   * - TT
     - -13.1
     - -1.1
     - -3.4 (setup ``vec_data[86]``)
     - 1 / 0
     - +2.1 (hold ``vec_meta[12]``)
   * - FF
     - -9.6
     - -0.7
     - -3.4 (setup ``vec_data[140]``)
     - 1 / 0
     - +2.2 (hold ``vec_meta[12]``)

With the setting the comparison, run by hand under the name ``preview``,
passes at every corner in mode func::

  preview fixed func SS: view -4.7 ps (setup vec_data[86]), constraints +0.0 ps (every port equal), at most 5; netlist against sign-off +0.00 ps on 3434 port slacks; not compared in the view: presetn rst_n; pass

Every APB input's hold is still 1.6 to 1.9 ps short in the view at SS, which
fits the view's late clock from its input wire (run VA1). The view's optimism
does not change with the setting and stays within the 3.0 ps that the
integration notes state. The base build gives -19.2 ps at SS with the
defaults, as HO1 and HO2, and not HO3's -19.8 ps, because its layout is not
R2's. At that corner only ``apb_paddr[2]`` was over 5 ps, and no scan output.

The setting also changes the partitions' views. The lane's SS view, written
from the base layout, changed in the hold and setup tables of ``lane_id[0]``
and ``lane_id[1]`` by up to 0.5 ps and in its minimum period from 814.12 to
811.10 ps. The merge's changed by under 0.001 ps. The top's stages read
those views, so the next build places and routes the top again.

Not run
-------

- ``make handoff`` and ``make handoff-check`` were not run: the base build
  has no scan walks and no ECO revision. TM2 ran the check's sessions and
  comparison by hand, in mode func and on the base revision only, with the
  constraints session on the SS constraints as the hand-off delivers them.
- The partitions' views were not written again into the build, and the top
  was not rebuilt or signed off on views written with the setting. TM2's
  top views are timed against the base partitions' views, which the top's
  sign-off read.
- The cases are timed at SS only. The path was traced at SS only, and TT and
  FF are known only from TM2's port slacks.
- The clock views driven by their parent's slew, from another branch, were
  not in these runs.
