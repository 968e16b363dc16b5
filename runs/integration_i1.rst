Release 1.1 integration run (I1)
================================

Release 1.1 changes no RTL. It takes out, at their causes, the cells that
the layout added beyond the synthesized netlist. Run I1 is ``make signoff``
on the integrated flow, in a working build folder rather than a clean
checkout: the partitions were built at commit ``4f00ae3``, the top, the
sign-off runs and the own checks at ``8847c3a``, which changes no partition
stage. The synthesized netlists were taken from a rebuild of release 1.0,
whose synthesis inputs are unchanged. I1 ran without ``--record``, so the
figures in runs/signoff.csv are still R1's, and every level fails the
sign-off's ``record`` check on its changed area and wire length (and the top
its ``levels`` check, which reads the partitions' verdicts). Every other
check passed at every level. I1 is therefore not a sign-off: the release
run, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, is still
to be made. The lane's raised SRAM columns (lane overflow record, run L2)
came after I1 and are not in it.

Classes
-------

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - fix
     - record
   * - scan-path hold buffers
     - chains stitched by place join flops on different clock branches
     - chains ordered by the clock tree at the tree stage, one delay cell
       where a crossing still misses the margin
     - scan_order.rst (C1, C2)
   * - tie cells
     - one tie per load from the floorplan's tie repair
     - ties shared by up to 8 loads within 10 um before global placement
     - tie_cells.rst
   * - port hold buffers
     - the route stage's hold repair padded every end that met the margin
       narrowly; budgets below what the other levels deliver; the top's
       port registers clocked away from the mean arrival
     - padding left out, table and link budgets from flat timing at FF, clock
       leads on the top's partitions and retiming registers
     - port_hold.rst (PH1 to PH3)
   * - the top's other hold buffers
     - answer bus into the retiming registers, and the hop between the two
       command stages, which hang on different clock gates
     - lead on the answer registers; the hop is not fixed
     - port_hold.rst
   * - setup repair and port buffers
     - counted by kind; no added cell serves no path
     - none needed
     - added_cells.rst

Results
-------

Before is run R1 (release 1.0), after is run I1. Cells exclude macros,
partitions, taps and fill. Slacks are sign-off's, setup at SS and hold at
FF. Utilization is detailed placement's at the final layout. Power is
sign-off's at TT on the workload (see the SRAM power record for its basis).
Overflow is the router's gcell grid after the global-route stage.

.. list-table::
   :header-rows: 1

   * - figure
     - lane R1
     - lane I1
     - merge R1
     - merge I1
     - top R1
     - top I1
   * - placed cells
     - 31,330
     - 29,862
     - 36,926
     - 32,280
     - 14,575
     - 12,596
   * - cell area (um2)
     - 4,818.1
     - 4,717.5
     - 6,785.5
     - 6,424.3
     - 2,087.5
     - 1,954.1
   * - routed utilization
     - 46.7%
     - 46.5%
     - 54.7%
     - 51.8%
     - 79.0%
     - 79.1%
   * - power (mW)
     - 39.30
     - 38.92
     - 4.87
     - 4.88
     - 163.4 (block)
     - 162.0 (block)
   * - setup / hold (ps)
     - +35.0 / +12.3
     - +28.5 / +2.5
     - +30.3 / +3.0
     - +33.8 / +4.6
     - +33.0 / +7.8
     - +26.2 / +12.1
   * - global-route overflow
     - 80
     - 53
     - 16
     - 15
     - 0
     - 0
   * - hold buffers
     - 1,263
     - 398
     - 5,827
     - 784
     - 3,358 + 21 ECO
     - 1,408 + 12 ECO
   * - tie cells
     - 559
     - 71
     - 0
     - 0
     - 8
     - 6

The block holds 164,324 placed cells against 176,821 in R1, and 3,784 hold
buffers against 14,237. Each level has at most half of R1's hold buffers
(aims 631, 2,913 and 1,679).

.. list-table:: Hold buffers by the endpoint they serve, R1 and I1 (``make hold-buffers``)
   :header-rows: 1

   * - endpoint
     - lane
     - merge
     - top
   * - port input
     - 907 / 385
     - 1,552 / 768
     - 792 / 538
   * - scan input
     - 289 / 4
     - 4,231 / 14
     - 1,357 / 21
   * - SRAM pin
     - 32 / 5
     - 0 / 0
     - 0 / 0
   * - partition pin
     - 0 / 0
     - 0 / 0
     - 44 / 0
   * - port output
     - 0 / 0
     - 0 / 0
     - 326 / 0
   * - other
     - 35 / 4
     - 44 / 2
     - 839 / 849

The top's 849 other hold buffers serve the command bus's hop from
``u_command.first_q`` to ``second_q`` (552), the answer registers
``u_answer.first_q`` and ``second_q`` (259), ``u_access.answer_q`` (25) and
13 single ends. The leads of the answer registers were set against the
partitions of run PH3, and the tree builder gave the I1 top a different
answer. The command hop is the open part of this class. In the I1 netlist
each ``first_q`` bit is clocked through ``u_command.u_first_gate`` and two
tree buffers, and each ``second_q`` bit through ``u_command.u_second_gate``
and two others, so launch and capture share nothing below the gates' common
input. The 5% early and late derates on those cells open about 20 ps that
the timer cannot give back, on a hop with no logic between the registers.
A lead on ``second_q`` would take the same time from the lanes' table inputs
that it drives, whose budget keeps only 10 ps over flat timing, and one
clock gate for both stages is an RTL change, which this release does not
make.

Own checks
----------

- Scan shift passes through every chain of every level, and no control
  output is unknown after reset.
- Flat timing: func setup +26.2 ps, hold +7.1 ps, shift setup +584.6 ps,
  hold +7.1 ps, with the loader that reads the top's parasitics first (view
  accuracy record). R1 read +33.0 and +1.9 ps with the old loader.
- Clock report: the partitions' mean latencies span 28.3 ps at SS and 17.0
  ps at FF (at most 50).
- SRAM power fails as before: 22.3 mW per lane on the workload against 20.4
  mW, and 64.0 mW at line rate (estimate).
- The merge's routed utilization is 51.8%, 1.8 points over its planned 50%,
  against the aim of one point. The input buffers on the 2,320 link bits take
  about 170 um2 (1.4 points) and the hold buffers 58 um2. The port buffers
  were not changed here, so this aim is missed.

ECO revision on the new base
----------------------------

Both ECO stages ran by script on I1's routed partitions. The lane's added 6
cells and removed one register bit (none resized), and the merge's added 84
and resized 26, against at most 150 each. Both passed the frozen check
against the new base and were proved equal to the patched RTL with the scan
enable at 0.

.. list-table::
   :header-rows: 1

   * - figure
     - lane ECO R1
     - lane ECO I1
     - merge ECO R1
     - merge ECO I1
   * - setup / hold (ps)
     - +35.0 / +12.3
     - +28.5 / +2.5
     - +30.4 / +3.0
     - +34.1 / +4.5
   * - cell area (um2)
     - 4,819
     - 4,718
     - 6,794
     - 6,432
   * - power (mW)
     - 39.30
     - 38.92
     - 4.87
     - 4.82

Both ECO sign-offs failed the ``sdc`` check beside ``record``: the ECO
configurations still held release 1.0's minimum input delays of the table,
link and configuration buses, while the ECO stages time with the base's
SDC, whose budgets release 1.1 raised. The ECO configurations now carry the
base's budgets (commit ``50ae098``), and the ``sdc`` check alone (``signoff
run --only sdc``) then passed on both ECO stages' layouts.
The top's ECO configuration (the unchanged I1 top on the ECO partitions'
views) passed 29 checks and failed ``levels`` and ``record`` only, like the
base top, with +26.2 ps setup, +12.1 ps hold and 161.9 mW. The own checks of the ECO revision (``make eco-checks``) had not
finished when these records were written.

Not run in I1
-------------

- The release run itself, the hand-off views and ``make handoff-check``,
  and ``make views-top-compare``, which joined ``make signoff`` after I1
  started.
- The pictures of the new layouts.
