Both revisions handed over alike
================================

Release 1.1 hands over two revisions of the block, but only the base's scan
shift was simulated, and the ECO revision's scan chain files came from a walk
that the hand-off made itself. Run HV1 closes that gap and three smaller
ones: the pictures of the run records, a machine path in a record, and the
22 drivers that flat timing reported without a net.

Run HV1 read a copy of the baseline build of main at commit ``d45c967``:
every level to its final layout and the ``--only timing`` sign-off run of
every level. On it we built the ECO revision (``eco-prs_lane-final``,
``eco-prs_merge-final``, the ECO views and ``eco-prs_top-gds``) and ran
``signoff run ... --only timing`` for ``prs_lane_eco``, ``prs_merge_eco`` and
``prs_top_eco``. The project's sessions ran at commits ``7636709`` to
``ee538bc`` with 2 threads.

ECO scan shift
--------------

``make scan-sim`` writes each level's netlist from its latest stage database
and shifts every chain in the simulator. ``make eco-scan-sim`` now runs the
same rules on the ECO partitions' final databases and on the ECO top's copy
of the base top's database, into build/checks/eco. ``make eco-checks``
calls it, so ``make signoff`` runs it after the ECO sign-off. Neither ECO
adds a register, and every chain came out with the base's length and
parity. The ECO lane's netlist holds the 6 ECO cells and the ECO merge's its
added cells, so the shift did run through them.

.. list-table:: Scan shift of the ECO revision, run HV1
   :header-rows: 1

   * - level
     - chain
     - clock
     - length
     - inverting
     - result
   * - ``prs_lane``
     - 0, 1, 2, 3
     - clk
     - 1,755, 1,756, 1,755, 1,756
     - 0 and 2
     - pass
   * - ``prs_merge``
     - 0, 1, 2, 3
     - clk
     - 2,954, 2,955, 2,955, 2,955
     - 1, 2 and 3
     - pass
   * - ``prs_top``
     - 0, 1, 2, 3
     - clk
     - 10,666, 10,671, 10,667, 10,672
     - 1 and 2
     - pass
   * - ``prs_top``
     - 4
     - pclk
     - 335
     - yes
     - pass

The base's ``make scan-sim`` on the same build gave the same table. The top's
chains pass through the ECO partitions' netlists::

  scan netlist: prs_top from build/eco/prs_top/flow/results/asap7/prs_top/eco/6_final.odb
  scan shift: prs_top chain 0: 166 bits out after 10666 cycles, pass
  scan shift: prs_top chain 4: 10497 bits out after 335 cycles inverted, pass
  scan shift: prs_top PASS

``make eco-scan-sim-selftest`` exchanges two links of chain 0 in the ECO
lane's netlist, as ``scan-sim-swapped`` does for the base, and passes only
when the shift fails::

  swap: SI of u_window.s5_window[335]$_DFF_P_ (link 100) and u_fetch.s4_header[322]$_DFF_P_ (link 500) on chain 0 of prs_lane exchanged
  scan shift: prs_lane chain 0: FAIL, 75 of 161 bits wrong (0 unknown), first at cycle 1755
  scan shift:   the chain shows a delay of 1355 cycles inverted, against 1755 inverted
  ECO scan shift selftest: pass, the swapped links were refused

The hand-off now takes the ECO revision's walks from ``make eco-scan-sim``,
as it takes the base's from ``make scan-sim``, and no longer walks the ECO
netlists itself. Each walk's netlist matched the content of the ECO
sign-off run's ``final.v`` at every level. The ECO files list the same
chains as the base's and differ only in the partitions' content sums::

  handoff scan eco prs_top: chain 4 on pclk, 335 cells, parity 1
  handoff scan eco prs_top: pass, build/handoff_work/eco/prs_top/prs_top_scan.txt from build/checks/eco/scan/prs_top/walk/prs_top/chains.json

Drivers without a net
---------------------

Flat timing and the clock report read every level's SPEF and then count the
drivers whose net is missing from the parasitics. All 22 of them drive no
pin, so the extraction wrote no net for them:

- 20 inverted carry outputs (``CON``) of full adders whose sum output alone
  is used, 4 in each lane and 4 in the merge (``FAx1_ASAP7_75t_L`` 8,
  ``FAx1_ASAP7_75t_R`` 12). The lane's and the merge's own runs list the
  same pins.
- The top's inputs ``apb_paddr[0]`` and ``apb_paddr[1]``, which the APB
  block ignores (Elblag-PRS interface, Ports).

No net was lost by the loader. The loader now looks at each such driver.
It passes an output or input that drives no pin and a tie cell, names them
by kind in the session's first line, and ends the session on any other
driver, whose net's parasitics were lost. The line now reads::

  flat timing func SS: parasitics of prs_top, prs_lane, prs_merge read, 22 drivers without a net in them, none with a wire: 1 input apb_paddr[0] driving no pin, 1 input apb_paddr[1] driving no pin, 8 FAx1_ASAP7_75t_L/CON driving no pin, 12 FAx1_ASAP7_75t_R/CON driving no pin

In the ECO revision the merge's ECO moved one of these adders (``_39478_``)
to the LVT cell, which gives 9 and 11 of the same 22. ``make flat-timing-selftest`` takes the net
of ``u_retire.link_meta[0]$_DFFE_PP_/QN`` out of the lane's SPEF at SS and FF
and must fail, which it did in every session::

  flat timing func SS: FAIL, 4 drivers with loads have no net in the parasitics, the first u_lane0/u_retire.link_meta\[0\]$_DFFE_PP_/QN (2 loads)
  flat timing selftest: pass, the lost net was refused

The selftest needs the lane's sign-off run, so it is not part of ``make
checks-selftest``, which CI runs without routed layouts.

.. list-table:: Flat timing and clock balance, run HV1
   :header-rows: 1

   * - figure
     - base
     - ECO revision
   * - func setup at SS (ps)
     - +22.3
     - +22.3
   * - func hold at FF (ps)
     - +7.1
     - +7.1
   * - shift setup at SS / hold at FF (ps)
     - +606.2 / +7.1
     - +606.2 / +7.1
   * - partitions' mean latencies span, SS / FF (ps)
     - 30.3 / 10.9
     - 30.4 / 10.9

The figures did not change with the loader. The ECO runs gave setup and hold
of +22.3 / +3.6 ps (lane), +34.1 / +4.5 ps (merge) and +65.0 / +8.4 ps (top)
in their timing groups.

Pictures
--------

The pictures of the run records were drawn at 0.5 um a pixel. The viewer
leaves out every instance less than one pixel high, and an ASAP7 row is
0.27 um high, so no standard cell was drawn at any level. On the lane the
signal wires had also been taken out, so only its SRAMs were left. We drew
the lane's final layout at 0.26, 0.27 and 0.28 um a pixel without wires,
and its cells appeared at 0.27 um and were gone at 0.28 um.

``make pictures`` now draws every level at 0.25 um a pixel with its signal
wires, and the picture script refuses a resolution coarser than the row
height::

  Error: save_image.tcl, 18 save_image: 0.5 um a pixel is coarser than the 0.27 um rows, so no standard cell would be drawn

.. list-table:: Final pictures
   :header-rows: 1

   * - level
     - before (run R2, 0.5 um)
     - after (run HV1, 0.25 um)
   * - lane
     - 617 x 192 pixels, SRAMs only
     - 1,236 x 387 pixels, cells, SRAMs and wires, 0.7 MB
   * - merge
     - 425 x 138 pixels, wires only
     - 851 x 277 pixels, cells and wires, 0.3 MB
   * - top
     - 710 x 1,033 pixels, partitions and wires
     - 1,420 x 2,066 pixels, the top's cells, partitions and wires, 0.9 MB

The pictures in runs/ are still run R2's. They must be drawn again with
``make pictures`` on the build of the next release run.

Also changed
------------

The hold budgets record named a machine path in its ``make hold-buffers``
command, which now names the repository's build folder. No other command in
the records or the documents names a path of the project's own outside the
repository. A log excerpt in the flow corrections record keeps the path of
the installed flow.

Not run or open
---------------

- ``make eco-checks`` ran whole, and its SRAM power report failed, because
  the ECO runs of HV1 were ``--only timing`` runs and hold no power table::

    sram power: FAIL, missing build/signoff/prs_lane_eco/power/instances.tsv

- No whole sign-off run and no ``make signoff`` was made, and the ECO
  revision was not checked for equivalence in HV1.
- ``make handoff`` and ``make handoff-check`` were not run. Only the scan
  chain file of each level in both revisions was written.
- The loader's tie cell case never occurred in HV1, so it has not been seen
  to pass a tie.
