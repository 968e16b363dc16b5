Hand-off
========

Run HO1 collected the views that the chip receives and timed the top's own
Liberty as the chip will (``make handoff``, ``make handoff-check``,
``make handoff-check-selftest``) at commit ``2423ac1``, and ``make handoff`` and
``make handoff-check`` of both revisions ran again with the same figures at
commit ``d2e6e0b``. It read the layouts and
sign-off runs of the base build G4 (commit ``f803f84``) and of the ECO
revision that ``make signoff-eco`` then built in the same checkout, copied
into the run's own build folder. All six sign-off runs passed (SIGNOFF PASS):
the three base levels, ``prs_lane_eco``, ``prs_merge_eco`` and
``prs_top_eco``. Nothing was rebuilt: every stamp of the lane, merge and top
was refreshed and found unchanged, and ``make -n -o FORCE`` had nothing to do
for their final layouts and views. The timing sessions ran on 4 threads at
most.

What was built
--------------

For each revision, ``build/handoff/base`` and ``build/handoff/eco`` hold 33
files: for each of the three levels its GDS, LEF, netlist, Liberty and SPEF at
SS, TT and FF, and its SDC in modes func and shift, with ``manifest.tsv`` and
``clocks.tsv``. Between the revisions every partition file differs but the
LEF. The ECO top keeps the base's LEF and netlist, and its SPEF differs only
in its date line, since its layout is the base's. Its GDS holds the ECO
partitions and its Liberty is timed against their views.

From commit ``9d65a21`` on, the hand-off also gives each level's scan chain
file (integration notes, section Scan chains), which runs HO1 to HO3 predate.

- Every layout and GDS matched by sha256 what its level's run read, and the
  partitions' GDS, LEF and three Liberty files what the top's run read. With
  one line added to the lane's TT view the collection failed::

    handoff base: FAIL, build/prs_lane/views/prs_lane_TC.lib is not the file that build/signoff/prs_top read

- The top's Liberty was written one corner a session from the routed database
  on the top's sign-off SPEF, from the flow constraints without drivers, as the
  partitions' are. Its abstract was written again without the ten M7
  blockages and without bloating, because the flow's abstract covers every
  layer in use over the whole outline and would close the reserved bands::

    handoff bands build/prs_top/views/prs_top.lef: pass, 947 M7 shapes, none in the 10 reserved bands
    handoff bands build/checks/handoff/selftest/views/prs_top.lef: FAIL, 10 M7 shapes lie in reserved bands, the first x 0.00 to 322.92 in the band x 12.00 to 22.80

- Each mode's SDC is written from the session at SS. Sign-off takes a
  reference register for the port budgets at each corner. Our sessions' own
  choice differed from sign-off's, with means 0.1 ps apart, so the written
  constraints name sign-off's register of that corner. No driving cell names
  a library.

The top's view against sign-off
-------------------------------

At each corner and mode three sessions give every port's worst setup and
hold slack. The netlist session is sign-off's own timing again: its table of
endpoint slacks matched sign-off's on every row that starts or ends at a
port, to 0.00 ps. The other two are compared with it.

.. list-table:: Largest difference from the netlist session, mode func, both revisions (ps)
   :header-rows: 1

   * - corner
     - port slacks matched with sign-off
     - view
     - ports over 5 ps
     - delivered SDC
   * - SS
     - 3,447
     - -19.2 (hold ``apb_paddr[2]``)
     - 79
     - 0.0
   * - TT
     - 3,443
     - -9.8 (hold ``apb_paddr[2]``)
     - 1
     - -2.8 (setup ``port0_bytes[0]``)
   * - FF
     - 3,442
     - -7.4 (hold ``apb_paddr[2]``)
     - 1
     - -1.5 (setup ``port0_data[103]``)

The ECO revision gave the same figures to 0.1 ps at every corner, with the
SDC's largest difference at TT on ``port0_bytes[2]`` in place of
``port0_bytes[0]``. Mode shift gave the same view differences and SDC
differences within 2.8 ps in both revisions. The check fails at every corner
of both revisions, and stays in as a miss::

    handoff check eco func SS: view -19.2 ps (hold apb_paddr[2]), constraints +0.0 ps (every port equal),
      at most 5; netlist against sign-off +0.00 ps on 3447 port slacks; not compared in the view: presetn rst_n; FAIL
      the view session differs by -19.2 ps (hold apb_paddr[2]), 79 port slacks by more than 5

The differences are these:

- ``apb_paddr[2]`` hold. The view's hold arc comes from the layout tool's
  timer, which times two complex gates of the APB decode 6 and 10 ps faster
  on the minimum path than sign-off's timer with the same slews and loads
  (``_10899_`` OA331, ``_10909_`` AO221)::

    sign-off's timer  0.40   12.40   44.66  596.88 ^ _10899_/Y (OA331x1_ASAP7_75t_R)
    layout tool       0.40   12.40   38.75  591.12 ^ _10899_/Y (OA331x1_ASAP7_75t_R)

  The view is pessimistic there, by 19.2 ps on a hold slack of 356 ps.
- At SS, 78 outputs (``vec_data``, ``vec_meta``, ``scan_out[2]``) lose 5.0 to
  5.5 ps of setup slack in the view. On ``vec_data[409]`` the view's arc from
  the clock pin is 8.3 ps longer than sign-off's path from the pin, and the
  ``BUFx4`` driver into the lumped pin 3.7 ps faster than into the top's
  clock net. Run VA1 traced the longer arc to the clock input wire (see
  below).
- The resets are left out of the view's comparison. Their bound is a
  ``set_max_delay -ignore_clock_latency`` from the port, which a timing model
  cannot carry, and the view showed 62 ps (``rst_n``) and 252 ps
  (``presetn``) more slack than the netlist at SS. The integration notes give
  the bound instead.

Two tries that were not kept: a view written in mode func in place of the
flow constraints gave the same figures, and a view written by the open timer
from sign-off's netlist was 17 to 47 ps optimistic on hold at the ports.

``make handoff-check-selftest`` put a view of the base top written from its
placement in place of the SS view. The check refused it::

    handoff check base func SS: view +462.2 ps (setup scan_out[2]), ... FAIL

Not run
-------

- The partitions' views were checked only by ``make views-compare`` on the
  base, which gave run G4's own figures (largest difference 1.1 ps). A first
  version of the port-slack sessions broke it, because the level's SDC sets a
  variable of the same name as the session's mode; this was fixed before the
  final runs.
- The delivered SDC was read only by the open timer, not by the chip's tools.
- The selftests ran on the base revision only.
- After main was merged into this branch (commit ``bca461c``), the base
  merge's stamps from the floorplan on see ``flow/prs_merge/config.mk`` and
  the new ``flow/prs_merge/crossbar_padding.tcl`` as changed inputs, so
  ``make final`` would build the merge again although the option is off. The
  hand-off reads no stage stamp, and ``make handoff REVISION=base`` still
  built nothing there. This was not pursued further.

Run HO2, on the release run
---------------------------

Run HO2 is ``make handoff handoff-check handoff-check-selftest`` at commit
``fe21f36`` in the checkout of the release run R1, on its own build. Nothing
of R1 was rebuilt. Both revisions were collected (33 files each, every
verdict of the six sign-off runs PASS), and the check gave the figures of
HO1 to 0.1 ps in both revisions and modes::

  handoff check base func SS: view -19.2 ps (hold apb_paddr[2]), constraints +0.0 ps (every port equal), at most 5; netlist against sign-off +0.00 ps on 3447 port slacks; ... FAIL
  handoff check eco func TT: view -9.8 ps (hold apb_paddr[2]), constraints -2.8 ps (setup port0_bytes[2]), at most 5; ... FAIL
  handoff check selftest: pass, the placement view was refused
  handoff bands selftest: pass, the bloated abstract was refused

The check therefore fails in HO2 as in HO1, and stays a listed miss.

Run HO3, on release 1.1
-----------------------

Run HO3 is ``make handoff handoff-check`` on the build of the release 1.1
run R2, in its clean checkout at commit ``d7ff021``, straight after ``make
signoff SIGNOFF_ARGS=--record``. All six sign-off runs of R2 passed
(SIGNOFF PASS). ``make signoff`` itself ended with status 2, because the
project's clock report (51.5 ps at SS against at most 50) and the SRAM
power check failed in both revisions. The scan chain files came into the
hand-off after ``d7ff021``, so HO3's hand-off holds none and its check did
not look for them. ``make handoff-check-selftest`` was not run.

What passed:

- Both revisions were collected, 33 files each, and every verdict read was
  PASS. No layout was rebuilt. The hand-off wrote only the top's Liberty
  and LEF, which R2's sign-off does not write, and each level's
  constraints. As in HO1, the partitions' LEF and the top's LEF and netlist
  are the same files in both revisions.
- The top's abstract keeps the reserved bands open in both revisions::

    handoff bands build/prs_top/views/prs_top.lef: pass, 923 M7 shapes, none in the 10 reserved bands

- The netlist session matched sign-off's table to 0.00 ps on 3,430 port
  slacks at SS and 3,428 at TT and FF (3,447, 3,443 and 3,442 in HO2).
  ``apb_paddr[0]``, ``apb_paddr[1]``, ``scan_en`` and ``test_mode`` are
  untimed in every session.
- The delivered SDC agreed with the netlist within 2.6 ps at every corner.
- In ``clocks.tsv`` our mean arrival and sign-off's agree within 0.16 ps
  for ``clk`` and 0.72 ps for ``pclk`` at SS.

The check failed at every corner, in both revisions and both modes, on the
view session alone::

  handoff check base func SS: view -19.8 ps (hold apb_paddr[2]), constraints +0.0 ps (every port equal), at most 5; netlist against sign-off +0.00 ps on 3430 port slacks; not compared in the view: presetn rst_n; FAIL
    the view session differs by -19.8 ps (hold apb_paddr[2]), 4 port slacks by more than 5
  handoff check eco func TT: view -11.3 ps (hold apb_paddr[2]), constraints +2.6 ps (hold port1_data[190]), at most 5; netlist against sign-off +0.00 ps on 3428 port slacks; not compared in the view: presetn rst_n; FAIL
    the view session differs by -11.3 ps (hold apb_paddr[2]), 1 port slacks by more than 5

.. list-table:: Largest difference of the view from the netlist session, mode func (ps)
   :header-rows: 1

   * - corner
     - HO2
     - HO3
     - ports over 5 ps, HO2 / HO3
     - delivered SDC, HO3
   * - SS
     - -19.2 (hold ``apb_paddr[2]``)
     - -19.8 (hold ``apb_paddr[2]``)
     - 79 / 4
     - 0.0
   * - TT
     - -9.8 (hold ``apb_paddr[2]``)
     - -11.3 (hold ``apb_paddr[2]``)
     - 1 / 1
     - +2.6 (hold ``port0_bytes[3]``)
   * - FF
     - -7.4 (hold ``apb_paddr[2]``)
     - -5.9 (hold ``apb_paddr[2]``)
     - 1 / 1
     - -1.4 (setup ``apb_paddr[11]``)

The ECO revision gave the same differences to 0.02 ps, with the SDC's
largest difference at TT on ``port1_data[190]`` in place of
``port0_bytes[3]``. Mode shift gave the view differences of mode func to
0.02 ps.

Against HO2 the listed miss recurs in part:

- ``apb_paddr[2]`` hold is again the largest difference at every corner,
  0.6 ps larger at SS, 1.5 ps larger at TT and 1.5 ps smaller at FF. The
  two gates that HO1 traced were not traced again on R2's netlist.
- The 78 outputs at SS do not recur at that size. ``vec_data``,
  ``vec_meta`` and ``vec_valid`` lose 4.2 to 4.9 ps of setup slack in the
  view (5.0 to 5.5 ps in HO2) and ``portN_ready`` 4.3 to 4.4 ps. Only
  ``scan_out[0]`` to ``scan_out[2]`` lose more than 5 ps (5.04 to 5.28 ps),
  so 4 ports fail at SS against 79. The sign and size still fit the clock
  input wire that VA1 traced, but HO3 did not trace it, and we have no cause
  for the smaller loss.
- Output hold and input setup are optimistic in the view by at most 3.0 ps
  at SS (``vec_data[476]`` hold), 2.2 ps at TT (``scan_in[0]`` setup) and
  2.2 ps at FF (``vec_data[463]`` hold).
- The resets, left out of the comparison, show 8.3 ps (``rst_n``) and
  213.3 ps (``presetn``) more slack in the view than in the netlist at SS,
  against 62 and 252 ps in HO2.

The check therefore stays a listed miss in HO3. Not run or not checked in
HO3: the selftests, the scan chain files and their check, the delivered SDC
in any timer but the open one, and the clock input wire of the new top's
view.

Run VA1, the clock pin of the top's view
----------------------------------------

Run VA1 (record View accuracy) ran ``make handoff handoff-check
REVISION=base`` at commit ``7e862b4`` on a rebuild of the release 1.0 flow,
and got HO2's figures at every corner and in both modes. It traced the longer
arc on ``vec_data[409]`` at SS term by term. The view is written without
input drivers, so its arcs from ``clk`` are timed from an ideal ramp at the
port, and the timer adds the full 5.3 ps of the clock input wire to the root
buffer and 16.1 ps of slew degradation. Sign-off drives the same wire from a
``BUFx4``, books the wire into the driver's delay and reports no wire delay.
Of the 8.3 ps, 5.3 ps are the wire, 2.2 ps the root buffer's slower input and
0.7 ps the view's table against the timer. Less the 3.7 ps by which the
driver is faster into the lumped pin, the view clocks the block 4.6 ps late at
SS. The view was left as it is, because a view fitted to sign-off's ``BUFx4``
would be wrong for the chip's own driver. The bound is given in the
integration notes, and the check stays a listed miss. The ECO revision was
not checked in VA1.

Run HO4, the scan chain files on release 1.1
--------------------------------------------

Run HO4 is ``make scan-sim``, ``make handoff`` and ``make
handoff-check-scan-base handoff-check-scan-eco`` at commit ``e052d1c`` on
the build of run R2, whose layouts it left as they were. Scan shift passed
again at every level with the walk that records each chain's clock,
parities and partition chains. Each revision's hand-off now holds 36
files, the 33 of HO3 and one scan chain file a level, and both scan checks
passed::

  handoff check base scan: pass, prs_lane/prs_lane_scan.txt prs_merge/prs_merge_scan.txt prs_top/prs_top_scan.txt as build/handoff/base/manifest.tsv lists them
  handoff check eco scan: pass, prs_lane/prs_lane_scan.txt prs_merge/prs_merge_scan.txt prs_top/prs_top_scan.txt as build/handoff/eco/manifest.tsv lists them

The base files come from the walks of scan-sim and the ECO files from the
hand-off's own walks of the ECO netlists. The top's chain 0 is 10,666 cells
long in both. The view comparison of ``make handoff-check`` was not run
again, since no view changed after HO3.
