Release 1.2 candidate (runs K0 to K2)
=====================================

The changes after release 1.1 were built together on one build of every
level: the partitions' and the top's views timed at the clock transition
that the parent delivers and with the view sessions' gate timing of sign-off
(records Clock views and block lags, Hand-off timing model), the block lags
computed before the top's tree stage, the lane's global-route repair kept to
failing paths (Lane setup margin), the port buffers made delay cells where a
port needs hold (Port buffers), the ECO revision's scan shift simulation and
the loader's drivers sorted by kind (Hand-over). No RTL changed.

Run K1 is that build at commit ``ed514de``: ``make final`` with 6 threads
for the partitions and 4 for the top, sign-off's timing group of every
level, ``make clock-report``, ``make flat-timing``, ``make hold-buffers``,
``make scan-sim`` and ``make xcheck``, then the whole sign-off of every
level into folders of its own. It is no release run: it was not one command
from a clean checkout, ran without ``--record``, and the ECO revision was
not built. Run K2 is K1's top built again on the same partitions with
B4's lags typed in place of the computed ones, as a reference. Run K0 is
the same build before the port buffers change (commit ``ba79ae5``).

Lags and clock balance
----------------------

The lags come from ``flow/block_lags.py`` at every run. K0 shows how far
the tree builder's answer can move for a small change of what it is asked:
on K0's partitions the lanes were lagged 27.3 ps and the merge 23.1 ps, and
the top's own flops came out spread over 100.4 ps at SS, with 2,253 hold
buffers and flat timing failing by 15.3 ps. On K1's partitions, laid out
again with the port change, the lags were 26.7 and 23.9 ps, within 0.8 ps
of K0's, and the tree came out sound.

.. list-table:: The top's clock tree and the clock report
   :header-rows: 1

   * - figure
     - R2
     - B4
     - K0
     - K1
     - K2
   * - lags, lanes 0 / 1 / 2 / 3, merge (ps)
     - 25 each, 35
     - 27 / 30 / 26 / 22, 25
     - 27.3 each, 23.1
     - 26.7 each, 23.9
     - as B4
   * - own flops at SS, mean and spread (ps)
     - 585.9
     - 525.6
     - 570.0, 100.4
     - 581.4, 78.4
     - 569.2, 55.5
   * - span at SS / FF (ps)
     - 51.5 (FAIL) / 32.5
     - 30.3 / 10.9
     - 50.1 (FAIL) / 23.7
     - 28.0 / 16.6
     - 10.9 / 10.0
   * - sign-off setup / hold, top (ps)
     - +38.5 / +10.0
     - +65.0 / +8.4
     - -15.3 / +10.0
     - +80.5 / +10.1
     - +37.5 / +8.5
   * - flat timing func, setup / hold (ps)
     - +22.3 / +7.1
     - +22.3 / +7.1
     - -15.3 / +7.1
     - +44.2 / +4.0
     - +39.4 / +4.0
   * - hold buffers at the top
     - 595
     - 300
     - 2,253
     - 190
     - 56

K1's closing lines::

  clock report prs_top: SS mean latencies of the partitions span 28.0 ps (at most 50), pass
  clock report prs_top: FF mean latencies of the partitions span 16.6 ps (at most 50), pass
  flat timing: func setup at SS: worst slack 44.2 ps, total negative 0.0 ps, 0 endpoints failing, pass
  flat timing: func hold at FF: worst slack 4.0 ps, total negative 0.0 ps, 0 endpoints failing, pass
  flat timing: shift setup at SS: worst slack 582.7 ps, total negative 0.0 ps, 0 endpoints failing, pass
  flat timing: shift hold at FF: worst slack 4.0 ps, total negative 0.0 ps, 0 endpoints failing, pass

In K1 lane 3 lands 17 ps after the other lanes at SS and 13 ps at FF,
with the same lag, which is the builder's placement of its pin. The flat
hold of +4.0 ps (+7.1 in R2) lies inside the merge, whose own sign-off
gives +4.0 ps.

Cells by kind
-------------

The counts are ``make hold-buffers`` on the final layouts (cells without
macros, taps and fill). R2's lane and merge are those of the baseline
rebuild at commit ``d45c967``, which gave R2's layouts and sign-off figures
to the last digit; the top is R2's own.

.. list-table::
   :header-rows: 1

   * - kind
     - lane R2 / K1
     - merge R2 / K1
     - top R2 / K1
   * - cells
     - 29,946 / 29,556
     - 32,280 / 31,691
     - 11,662 / 11,424
   * - hold buffers
     - 346 / 41
     - 784 / 17
     - 595 / 190
   * - port buffers (of these delay cells)
     - 1,129 / 1,129 (361)
     - 3,055 / 3,055 (710)
     - 1,747 / 1,747 (977)
   * - setup repair
     - 2,438 / 2,340
     - 1,934 / 2,108
     - 2,273 (B4) / 2,283
   * - electrical repair
     - 4 / 5
     - 23 / 28
     - 495 (B4) / 460
   * - clock tree
     - 218 / 218
     - 572 / 572
     - 307 / 502
   * - ties
     - 71 / 71
     - 0 / 0
     - 6 / 6

For the top, R2's setup and electrical repair were not counted in this
build, so B4's stand beside K1's. The block places 161,339 cells in K1
(163,726 in R2) and 371 hold buffers (2,763). Every port keeps one buffer,
since sign-off's electrical check asks for a buffer or pad at every digital
port. K1's top tree has 502 cells against 307 in R2 and 320 in B4.

Levels
------

.. list-table::
   :header-rows: 1

   * - figure
     - lane R2 / K1
     - merge R2 / K1
   * - sign-off setup / hold (ps)
     - +22.3 / +3.7, +44.2 / +2.7
     - +33.8 / +4.6, +33.2 / +4.0
   * - routed utilization
     - 46.5% / 46.3%
     - 51.8% / 51.4%
   * - global-route overflow
     - 13 / 23
     - 15 / 14

The lane's hold, +2.7 ps on a stream input behind a delay cell, is the
thinnest of the block. Its overflow rose from 13 to 23, all on M6 at the
header columns, and the router clears it.

Other checks
------------

- ``make scan-sim`` passes on every chain of every level, and ``make
  xcheck`` passes.
- The whole sign-off of each level, against the figures that
  runs/signoff.csv holds from R2:

  .. list-table::
     :header-rows: 1

     * - level
       - verdict
       - checks passed
       - failed
     * - ``prs_lane``
       - SIGNOFF FAIL
       - 28
       - ``record`` only: setup +44.2 ps against R2's +22.3 ps (within 16.7)
     * - ``prs_merge``
       - SIGNOFF PASS
       - 28
       - none
     * - ``prs_top``
       - SIGNOFF FAIL
       - 28
       - ``levels`` and ``record``, see below

  The top's run started while the partitions' whole runs stood in folders
  of their own and their timing-only runs in build/signoff, so ``levels``
  found no run of a partition that had judged its GDS, and the power check
  read the top's own 1.46 mW without the partitions (``record`` names it
  against R2's 161.34 mW, and setup +80.5 ps against +38.5 ps). The
  partitions' whole runs were then moved into build/signoff, with the
  timing-only runs' SPEF files, which differ from theirs only in the date
  line, so that no view went stale. Run again on that arrangement
  (``signoff run signoff/prs_top.toml --only levels,power`` into a folder
  of its own), ``power`` passed with 161.51 mW for the block (161.34 mW in
  R2), counting each lane at 38.79 mW and the merge at 4.906 mW, and
  ``levels`` failed only on the lane, whose report says FAIL for its
  ``record`` check::

    PASS  power        4 of 4 items passed, 164 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail prs_lane: build/signoff/prs_lane/report.json says FAIL

Hand-off
--------

``make handoff REVISION=base`` wrote 36 files, and ``make handoff-check
REVISION=base`` passed, with the scan files and both modes at every
corner (mode shift gives mode func's figures within 0.1 ps)::

  handoff check base func SS: view -4.5 ps (setup vec_data[401]), constraints +0.0 ps (every port equal), at most 5; ... pass
  handoff check base func TT: view -3.4 ps (setup vec_data[490]), constraints -3.4 ps (setup port0_bytes[1]), at most 5; ... pass
  handoff check base func FF: view -3.4 ps (setup scan_out[0]), constraints -2.4 ps (setup port0_bytes[0]), at most 5; ... pass

From the check's own tables, the view against the netlist:

.. list-table::
   :header-rows: 1

   * - corner
     - ``apb_paddr[2]`` hold, HO3 / K1 (ps)
     - ``scan_out[0..2]`` setup, K1 (ps)
     - most optimistic, K1 (ps)
   * - SS
     - -19.8 / -2.0
     - -3.9 to -4.3
     - +2.7 (``scan_in[1]`` setup)
   * - TT
     - -11.3 / -1.1
     - -3.1 to -3.3
     - +2.3 (``vec_meta[60]`` hold)
   * - FF
     - -5.9 / -0.9
     - -3.0 to -3.4
     - +2.1 (``vec_meta[32]`` hold)

Not run and weaknesses
----------------------

- The ECO revision was not built on K1's partitions, and no run had
  ``--record``.
- K1's lags were computed, but the tree builder's answer to them is not
  stable: K0, with lags within 0.8 ps of K1's, failed. Any change to a
  partition can bring that back, and the clock report and flat timing are
  the only guard.
- K2 was only timed, not signed off whole.
- The hand-off was made after the partitions' whole runs were moved into
  build/signoff with the timing-only runs' SPEF files (see Other checks);
  the top's whole run had read the partitions' views written from those
  files.
- The lane's and the merge's hold at sign-off, +2.7 and +4.0 ps, are
  thinner than in R2 (+3.7 and +4.6 ps).
