Elblag-PRS integration notes
============================

The chip carries sixteen Elblag-PRS blocks, one per four-port pipe. Each block
is delivered as a hardened top (``prs_top``) with its lanes and merge inside.
These notes list what the chip receives, what it must provide and what it can
rely on. The ports and registers are specified in the interface specification
(Elblag-PRS interface). Figures come from the release 1.2 run R3 (commit
``36cdc93``), in which all six sign-off configurations passed, and from its
hand-off, run HO5. A figure from any other run, such as release 1.1's run
R2 and its hand-off HO3, names that run. Since release 1.2 the lane's and
the top's supply grids changed for the drop at line rate (run R5 at four
levels, RL7 at five), and the hand-off SDC counts each clock's budgets from
one register for all three corners; those layouts are not released. The
hand-off of R5's layouts passes its check on both revisions (runs HO7 and
HO8), and the view and clock figures below remain release 1.2's unless a
run is named.

Delivered views
---------------

``make handoff`` collects the views of each revision under
``build/handoff/REVISION``, one folder per level. The base revision is the
frozen RTL; the ECO revision carries both ECOs in the lanes and the merge
around the base top's layout. ``make handoff REVISION=base`` builds one of
them. Nothing here rebuilds a layout: every file is compared by its sha256
with what the level's sign-off run read, and each partition's GDS, LEF and
Liberty with what the top's sign-off run read, and the target fails on any
difference. ``manifest.tsv`` lists each file with its sum, its source and
what it was written from.

.. list-table:: Files of one level (``L`` is ``prs_lane``, ``prs_merge`` or ``prs_top``)
   :header-rows: 1

   * - file
     - written from
   * - ``L.gds``
     - the final layout that the level's sign-off run read; the top's GDS
       holds the partitions' layouts
   * - ``L.lef``
     - the routed database; the partitions' abstracts are those the top was
       built and signed off with, the top's keeps its shapes as drawn so
       that the reserved M7 bands stay open
   * - ``L_SS.lib``, ``L_TT.lib``, ``L_FF.lib``
     - the routed database on the SPEF of the level's sign-off run at that
       corner, one corner a session, from the flow constraints without input
       drivers; library names end in ``_WC``, ``_TC`` and ``_BC``
   * - ``L.v``
     - the netlist that the level's sign-off run wrote from its layout
   * - ``L_SS.spef``, ``L_TT.spef``, ``L_FF.spef``
     - the level's sign-off extraction; the kit has one RC set, so the three
       files are the same
   * - ``L_func.sdc``, ``L_shift.sdc``
     - the level's constraints in that mode, read at SS as sign-off reads
       them and written out whole; each clock's port budgets name one
       register for SS, TT and FF, which the file's header gives, and no
       driving cell names a library
   * - ``L_scan.txt``
     - the level's scan chains, from a walk of a netlist of the same content
       as ``L.v`` (see Scan chains)
   * - ``clocks.tsv``
     - the clock arrivals of every level, mode and corner (see Clocks)

.. list-table:: Revisions
   :header-rows: 1

   * - revision
     - partitions
     - top
     - sign-off runs
   * - base
     - ``build/prs_lane``, ``build/prs_merge``
     - ``build/prs_top``, views in ``build/prs_top/views``
     - ``build/signoff/prs_lane``, ``prs_merge``, ``prs_top``
   * - eco
     - ``build/eco/prs_lane``, ``build/eco/prs_merge``
     - the base top's database, timed against the ECO partitions, views in
       ``build/eco/prs_top/views``
     - ``build/signoff/prs_lane_eco``, ``prs_merge_eco``, ``prs_top_eco``

The top's own views are checked as the chip will use them by
``make handoff-check`` (see Timing the top by its view).

The partitions' Liberty stands in for the lanes and the merge in the top's
sign-off. ``make views-top-compare`` times the top on them and the three
levels flat, and compares the worst slack through each of the 7,575
partition pins. Off the paths to the top's ports the views are at most
1.2 ps optimistic on hold at FF (``u_lane0/link_meta[0]``) and 0.1 ps on
setup at SS (``u_lane0/tbl_wdata[68]``) in run R3 (R2: 1.0 and 0.1 ps). On
the port paths the two sessions take the port budgets from different mean
arrivals (329.9 ps flat and 334.0 ps on the views at FF in R3), so those
pins are not compared. A flow that times the block flat must read the top's SPEF before
the partitions': read the other way round, OpenSTA drops the wire of every
net across a partition's edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - transition at the port, SS / TT / FF
     - notes
   * - ``clk``
     - 1.2 GHz
     - pipe clock, west edge
     - 51.4 / 33.5 / 23.5 ps
     - shared with the four MACs and the first match-action stage
   * - ``pclk``
     - 100 MHz
     - APB fabric, north edge
     - 14.9 / 10.0 / 7.4 ps
     - asynchronous to ``clk``

Either clock may run below its rated frequency while ``clk`` runs at least
twice as fast as ``pclk``, and ``pclk`` may stop while no APB transfer is in
progress.

The transitions are those that a ``BUFx4_ASAP7_75t_R`` gives on each clock
port's load, as sign-off drives the ports, read in a timing session of the
top of run CV0 on its sign-off parasitics (Clock views record). We take them as the chip's clock at the
block's edge. The top's views are written with them on the clock ports, and
without driving cells. A chip whose clock arrives with another transition
reads the view's tables at its own, since every clock arc of the view is a
table over the clock pin's transition from 0 to 320 ps.

The port budgets count from the mean clock arrival at the block's own
registers. ``min_clock_tree_path`` and ``max_clock_tree_path`` in the top's
Liberty are the earliest and latest arrival at its registers and at the
partitions' inner clock pins, from an ideal edge at the clock pin, with the
5% derates in them as sign-off times them. A timer reads them as they stand
and adds no derate. The mean arrival lies between the two, so a tree builder
that balances the block's clock pin against ``max_clock_tree_path`` clocks
the block early; the chip should balance its MACs and the match-action stage
against the mean.

.. list-table:: Clock insertion of ``prs_top`` (ps), runs R3 and HO5
   :header-rows: 1

   * - clock
     - corner
     - min tree path
     - max tree path
     - mean arrival in sign-off
   * - ``clk``
     - SS
     - 446.7
     - 632.9
     - 582.0
   * - ``clk``
     - TT
     - 333.7
     - 473.0
     - 422.4
   * - ``clk``
     - FF
     - 267.0
     - 381.5
     - 334.4
   * - ``pclk``
     - SS
     - 260.5
     - 306.0
     - 289.9
   * - ``pclk``
     - TT
     - 193.5
     - 230.8
     - 217.2
   * - ``pclk``
     - FF
     - 154.9
     - 187.5
     - 175.5

The tree paths are the rising edge at zero input slew in the Liberty of the
hand-off, which is written without input drivers. From run CV1 on, the
tables are scaled to sign-off's latencies at the transitions above instead
of at zero slew, which moves the ``clk`` figures by up to 0.4 ps. The ECO revision's top
gives the same figures within 0.2 ps in HO5. The mean arrival is sign-off's and
includes the ``BUFx4`` that sign-off puts on the clock port, which adds
about 30 ps at SS on the top's clock net. ``clocks.tsv`` gives, for every
level, clock, mode and corner, sign-off's reference register at that
corner, its early and late arrival, the mean in our session and in
sign-off, and the earliest and latest arrival. Sign-off takes the register
nearest the mean at each corner. A chip times one SDC at every corner, so
the delivered SDC names one register for each clock, the one whose early
and late arrivals lie nearest those of sign-off's register at each corner.
At the four-level top (run HO8) these are ``u_access.answer_q[96]`` for
``clk``, at most 1.0 ps off, and ``u_apb.rdata_q[0][25]`` for ``pclk``,
1.6 ps; at the five-level top (run HO9) ``lane_enable_q[3][1]``, 4.1 ps,
and ``u_apb.rdata_q[2][9]``, 2.9 ps. With SS's register, as before, the SDC
read the APB ports up to 5.3 ps off sign-off at FF (run HO6). In HO5 the two means agree within 0.82 ps for
``clk`` (at TT) and 0.04 ps for ``pclk``. In release 1.1 (runs R2 and HO3)
the top's ``clk`` tree paths at SS were 433.7 and 625.2 ps, with a mean of
585.9 ps.

- Sign-off keeps every port register of a level within 5% of the clock
  period of the level's mean arrival, which is 41.7 ps for ``clk`` in
  function. In run R3 the top's ``clk`` port registers lie up to 35.4 ps
  from the mean at SS, 28.9 ps at TT and 24.7 ps at FF, and its ``pclk``
  registers 6.8 ps. The lane's lie up to 7.8 ps and the merge's 6.5 ps from
  their means at SS (R2: top 32.2 ps, lane 9.0 ps, merge 6.8 ps).
- The top's tree lags each partition's clock pin by its view's insertion
  at zero slew less the mean latency of its flops, so that the builder
  balances the partition's mean (26.7 ps for the lanes and 23.9 ps for the
  merge in run R3, computed by ``flow/block_lags.py`` before the tree
  stage). It leads or lags the retiming registers on purpose
  (Port hold buffers, Groups). Its port registers
  therefore stand further from the mean than the partitions' and than the
  30 ps skew to which the tree builder holds each tree. The furthest in R3
  is the merge command register ``u_merge_command.valid_q[0]``, 35.4 ps
  late at SS (in R2 the answer register
  ``g_lane_bus[3].u_answer.second_q[76]``, 32.2 ps early). The port budgets
  do not change.
- The project's clock report holds the mean latencies of the top's own
  flops and of the partitions' flops within 50 ps of each other, because
  the link budgets leave 50 ps for the skew between partitions (Elblag-PRS
  specification, Timing plan). In run TW4, the four-level top with its
  line-rate grid, they span 30.0 ps at SS and 15.9 ps at FF (R3, release
  1.2: 28.0 and 16.6 ps):

  .. list-table:: Mean ``clk`` latency of the flops (ps)
     :header-rows: 1

     * - run, corner
       - own
       - ``u_lane0``
       - ``u_lane1``
       - ``u_lane2``
       - ``u_lane3``
       - ``u_merge``
       - span
     * - TW4, SS
       - 538.9
       - 515.5
       - 508.9
       - 518.1
       - 526.9
       - 519.3
       - 30.0
     * - TW4, FF
       - 308.1
       - 301.6
       - 292.9
       - 300.2
       - 308.8
       - 300.5
       - 15.9
     * - R3, SS
       - 581.4
       - 555.6
       - 557.3
       - 553.4
       - 572.6
       - 566.5
       - 28.0
     * - R3, FF
       - 334.3
       - 328.7
       - 327.3
       - 328.3
       - 341.8
       - 325.3
       - 16.6
     * - R2, SS
       - 585.9
       - 546.7
       - 541.6
       - 557.6
       - 564.1
       - 593.1
       - 51.5 (fail)
     * - R2, FF
       - 336.2
       - 319.2
       - 312.1
       - 326.6
       - 336.9
       - 344.7
       - 32.5

  Flat timing of the three levels together on the layouts of runs R4 and
  TW4 passes in both modes: setup +50.4 ps at SS and hold +4.0 ps at FF in
  function, +599.8 ps and +4.0 ps in shift (R3: +44.2 and +4.0 ps, +582.7 and
  +4.0 ps). The same top built with the old grid in run R4 spanned 49.8 ps
  at SS and met flat setup by 10.3 ps. In
  release 1.1 (R2) the span was 51.5 ps at SS, 1.5 ps over, with lags found
  by trial against views timed from an ideal clock pin. The tree builder's
  answer to the computed lags is not stable: a build with lags within 0.8 ps
  of R3's (run K0) spanned 50.1 ps at SS and failed flat setup by 15.3 ps
  (Release 1.2 candidate record). A chip that changes a partition's view
  should rebuild the top and read the clock report and flat timing again.
- In test, both clocks are driven by the tester at 100 MHz.

Port budgets
------------

Every budget counts from the mean ``clk`` or ``pclk`` arrival, with 25 ps of
setup and 8 ps of hold uncertainty and 5% derates on cells and nets. The chip
must deliver each input within the budget after its own launching edge and
take each output within the budget before its capturing edge. Inputs are
timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max (ps)
     - min (ps)
   * - ``portN_valid``, ``portN_data``, ``portN_last``, ``portN_bytes``,
       ``portN_tenant`` (in), ``portN_ready`` (out)
     - ``clk``
     - 300
     - 0
   * - ``vec_valid``, ``vec_data``, ``vec_meta`` (out), ``vec_credit`` (in)
     - ``clk``
     - 375
     - 0
   * - ``apb_*``
     - ``pclk``
     - 4,000
     - 0
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk``
     - 200 in function, 4,000 in shift
     - 0
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``pclk``
     - 4,000
     - 0

- ``portN_ready`` and ``vec_valid`` leave flops at the block's edge, and the
  inputs are captured in flops at the edge.
- ``scan_en`` and ``test_mode`` are held at 0 in function and at 1 in shift
  and have no budget.

Timing the top by its view
--------------------------

``make handoff-check`` times the top at SS, TT and FF in both modes three
ways: its routed netlist on its sign-off SPEF with the partitions' Liberty,
its own Liberty alone with the budgets counted from a register of the chip
clocked at the reference arrival of ``clocks.tsv``, and the netlist again
with the delivered SDC. In run HO8 (the hand-off of R5's layouts on the
sign-off runs of R6) the check passes on both revisions, in both modes, at
every corner. The netlist session matches sign-off's own table on every
port slack that the table holds (3,446 at SS, 0.00 ps), the delivered SDC
agrees with it within 1.6 ps, and the view within 4.7 ps. Mode shift gives
the differences of mode func. In HO5 (release 1.2) the SDC agreed within
3.4 ps and the view within 4.5 ps. The five-level top of run RL7 passes as
well (run HO9): the SDC within 4.1 ps (``vec_data`` hold at TT) and the view
within 2.6 ps.

.. list-table:: View against the netlist by port group, both modes, SS to FF (ps), run HO5
   :header-rows: 1

   * - ports
     - setup
     - hold
   * - APB inputs
     - +0.3 to +1.4
     - -2.0 to -0.7
   * - APB outputs
     - -2.5 to -0.8
     - +0.1 to +1.2
   * - stream inputs and ``vec_credit``
     - +1.9 to +2.6
     - -3.4 to -2.4
   * - ``portN_ready``
     - -4.1 to -3.1
     - +1.5 to +2.6
   * - ``vec_data``, ``vec_meta``, ``vec_valid``
     - -4.5 to -2.8
     - +1.7 to +2.7
   * - ``scan_in``
     - +0.5 to +2.7
     - -3.5 to -0.8
   * - ``scan_out``
     - -4.3 to -1.1
     - +0.5 to +2.5

A negative difference reads the port pessimistic in the view. The view is
at most 2.7 ps optimistic at SS (``scan_in[1]`` setup), 2.3 ps at TT and
2.1 ps at FF; the chip should keep 3 ps of hold margin on the block's
outputs and of setup margin on its inputs when it times them from the
view. ``make handoff-groups`` gives these ranges for each bus, corner and
mode from the check's tables.

In release 1.1 (run HO3, on R2's layouts) the view missed the 5 ps on
``apb_paddr[2]`` hold (-19.8 ps at SS, -11.3 at TT, -5.9 at FF) and at SS on
``scan_out[0]`` to ``scan_out[2]`` setup (-5.0 to -5.3 ps). In HO5 they read
-2.0, -1.1 and -0.9 ps, and -3.9 to -4.3 ps.

- In release 1.1 the view was pessimistic on hold of the APB inputs,
  because the place-and-route tool by default times two inputs of a gate
  that carry one signal as switching together, which makes the complex
  gates of the APB decode faster than their tables (6 ps and 10 ps on two
  gates of the ``apb_paddr[2]`` path at SS in run HO1).
- At SS the outputs' setup slack in the view is short by 3.9 to 4.5 ps on
  ``vec_data``, ``vec_meta`` and ``vec_valid``, 4.0 to 4.1 ps on
  ``portN_ready`` and up to 4.3 ps on ``scan_out`` in HO5 (4.96 to 5.28 ps
  on the scan outputs in HO3).
  The view's arcs from ``clk`` are tables over the transition at the clock
  port, driven there as by an ideal source, so they hold the whole delay of
  the clock input wire, while sign-off books that wire into the ``BUFx4``
  on the port. On the layouts of release 1.0 the wire took 5.3 ps at SS and
  the view clocked the block about 4.6 ps late against sign-off (run VA1,
  in the record View accuracy). Writing the view at the chip's transition
  changes none of these arcs (run CV1), so it does not close the
  difference. Output setup and input hold are pessimistic by
  about that much. Output hold and input setup are optimistic, by at most
  2.7 ps in HO5 (3.0 ps in HO3), as stated above.
- The resets are not compared. Their bound (see Resets) ignores clock
  latency, which a timing model folds into its arcs, so the view shows
  ``rst_n`` 8.3 ps and ``presetn`` 213.3 ps more slack than the netlist at
  SS in HO3. The chip must not take the reset slack from the view.

Resets
------

- ``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized
  inside the block. Both clocks must run while a reset is low.
- The minimum low times are given in the interface specification. A shorter
  pulse may be missed by one of the clock domains.
- Inside the block each reset must reach its synchronizers within one core
  cycle (833.3 ps) of its arrival at the pin, counted without clock latency,
  and within one shift cycle in shift. The block leaves 88.4 ps of that for
  ``rst_n`` and 280.6 ps for ``presetn`` at SS (run R2).
- The four MACs and the first match-action stage must be reset with
  ``rst_n``. The block clears its downstream credit count and its contexts on
  a core reset and cannot know what a neighbour still holds.
- After a core reset, software must rewrite the tenant bases, the transition
  limit, the crossbar selects and the credit register before it sets the parse
  enable. The field table and tree contents are kept.

Port streams and vector link
----------------------------

- Each MAC sends at most four beats per packet (the first 128 bytes). A MAC
  that sends more has the extra beats dropped.
- The match-action stage returns one ``vec_credit`` pulse for each vector it
  has taken out of its input buffer. The initial credit count is the depth of
  that buffer, written into the credit register before the parse enable.

Test
----

- ``scan_in[3:0]`` and ``scan_out[3:0]`` are the ``clk`` chains,
  ``scan_in[4]`` and ``scan_out[4]`` the ``pclk`` chain. Scan shift runs at
  100 MHz.
- In ``test_mode`` the reset synchronizers are bypassed, so the tester drives
  the resets directly.

Scan chains
-----------

Each level's ``L_scan.txt`` gives its chains for pattern generation and
pattern translation at the chip. The file is written from the walk of the
project's scan check, which follows every chain from its ``scan_in`` port
through buffers, inverters, scan flops and partitions to its ``scan_out``
port. The hand-off refuses a walk that found any problem, and a walk of a
netlist whose content differs from the delivered ``L.v``. The content is
compared rather than the file's sum, because the scan check writes its
netlist from the final database and sign-off writes ``L.v`` from the final
DEF, and the two order their declarations and pins differently.

- Both revisions take the walks of their scan check, ``make scan-sim`` for
  the base and ``make eco-scan-sim`` for the ECO revision, which also
  simulate the shift on the netlists that they walked. The hand-off does
  not read the result of that simulation.
- ``make handoff-check`` fails unless each level's file is in the hand-off
  with the sum that ``manifest.tsv`` lists. ``make handoff-check-scan-base``
  runs that part alone.
- The scan chain files came into the hand-off after commit ``d7ff021``, so
  the hand-off of release 1.1 (run HO3) holds none. Each of its revisions
  holds the 33 other files listed under Delivered views.

The file holds lines of words separated by single spaces. Lines that start
with ``#`` are comments, and the first of them names the script that wrote
the file.

.. list-table:: Lines of ``L_scan.txt``
   :header-rows: 1

   * - line
     - meaning
   * - ``level L``, ``revision R``
     - the level and the hand-off revision (``base`` or ``eco``)
   * - ``netlist L.v sha256 S content C``
     - the delivered netlist, with its sha256 as ``manifest.tsv`` lists it and
       the content sum that the walk matched
   * - ``partition P P.v content C``
     - at the top only, each partition's delivered netlist that the top's
       chains pass through
   * - ``control PORT shift V capture V function V``
     - a port that puts the level into test, with its value in shift, in
       capture and in function
   * - ``chain N clock CLK in PORT out PORT length L parity P``
     - chain ``N``, followed by its cells from the scan input on
   * - ``cell POSITION PARITY INSTANCE``
     - a scan flop of the level, by its instance name in ``L.v``
   * - ``segment POSITION PARITY INSTANCE P N L``
     - at the top only, chain ``N`` of the partition ``P`` placed as
       ``INSTANCE``, which holds ``L`` cells from ``POSITION`` on

A position counts cells from 1 at the scan input. The parity of a cell or a
segment is the number of inversions, modulo 2, from the chain's scan input
port to the scan input of that cell or partition, and the parity of a chain
is that from its scan input to its scan output. Every scan flop is an
``SDFH`` cell, whose only output is ``QN``, so each flop inverts the bit that
it passes on. A chain of parity 1 gives out the complement of what was
shifted in.

.. list-table:: Test control ports
   :header-rows: 1

   * - port
     - levels
     - shift
     - capture
     - function
   * - ``scan_en``
     - all
     - 1
     - 0
     - 0
   * - ``test_mode``
     - ``prs_top``
     - 1
     - 1
     - 0

The top's file keeps the partitions as segments instead of flattening them,
because the chip receives each partition as a netlist of its own and the
four lanes share one. Chains 0 to 3 of the top pass through the chain of
the same number in ``u_lane0`` to ``u_lane3`` and then ``u_merge``, before
the top's own cells. Chain 4 holds the top's ``pclk`` cells alone. The
cells of a segment are the lines of chain ``N`` in the partition's file, in
the same order. The cell at position ``p`` there stands at position
``POSITION + p - 1`` of the top's chain, under the instance ``INSTANCE``.
Its parity in the top's chain is the segment's parity added modulo 2 to its
parity in the partition's file. The first chain of the base top reads, on
the netlists of integration run I1::

  chain 0 clock clk in scan_in[0] out scan_out[0] length 10666 parity 0
  segment 1 0 u_lane0 prs_lane 0 1755
  segment 1756 1 u_lane1 prs_lane 0 1755
  segment 3511 0 u_lane2 prs_lane 0 1755
  segment 5266 1 u_lane3 prs_lane 0 1755
  segment 7021 0 u_merge prs_merge 0 2954
  cell 9975 0 u_merge_command.second_q[71]$_DFF_P_

The scan check of run R2 walked the same chain on R2's netlists with the
same length, 10,666 cells, and the same partitions in the same order, but
its first cell of the top is ``u_merge_command.second_q[68]``. No scan chain
file was written from R2's walk.

Supply
------

The block has one supply, ``VDD``, and one ground, ``VSS``, with no power
domains. It is timed at the kit's three corners:

.. list-table::
   :header-rows: 1

   * - corner
     - supply (V)
     - temperature (C)
   * - SS
     - 0.63
     - 100
   * - TT
     - 0.70
     - 25
   * - FF
     - 0.77
     - 0

The static drop within the block is budgeted at 1.5% of the supply in the
top's grid and 1.0% in each partition, 2.5% on each rail in all. Sign-off
judges it at line rate: power and drop count the workload's parse window,
where each lane starts a transition in nearly every cycle. The figures are
estimates, since the lanes' SRAMs draw what the kit's placeholder views give
(Placeholder SRAM models).

.. list-table:: Static drop at line rate in sign-off, VDD / VSS (%)
   :header-rows: 1

   * - level
     - budget
     - four levels (run R5)
     - five levels (runs RL6 and RL7)
   * - top
     - 1.5
     - 1.30 / 1.44
     - 1.18 / 1.39
   * - lane
     - 1.0
     - 0.70 / 0.71
     - 0.77 / 0.83
   * - merge
     - 1.0
     - 0.67 / 0.73
     - 0.67 / 0.73

At four levels a rail drops at most 2.15% of the 2.5% allowed (VSS, top and
lane). The top's drop lies at the lanes' and the merge's centres, where the
drop analysis feeds each partition's current in. Over the parse window the
four-level block draws 361.3 mW at TT (run R5), 345.5 mW of it in the four
lanes, and the five-level block 380.2 mW (run RL7); the lanes' SRAMs take
258.4 mW and 271.3 mW of it. Over the whole workload, as release 1.2 was
judged, the block drew 161.5 mW.

Power and routing over the block
--------------------------------

The block's grid runs on M8 and M9 over the whole outline and is fed from the
chip's bump array, one rail's bumps on a 50 um pitch, staggered between VDD
and VSS. Each bump is a 16 um pad over one M9 strap of its rail. The M9 straps
are 2.0 um wide, VSS and VDD 3.2 um apart, in pairs on a 12.5 um pitch that
put each bump column over a strap of its rail, with a second set of pairs
half a pitch over (at five levels 1.6 um wide, without the second set). One M9 pair and one bump column of each rail straddle the lanes'
centre line at x = 161.46, 1.6 um either side of it. The drop figures above
assume exactly this plan, and every pad lies inside the outline.

.. list-table:: Bump plan in the block's coordinates (um), i and j from 0
   :header-rows: 1

   * - rail
     - x
     - y
   * - VDD
     - 13.06 + 50 i
     - 25 + 50 j
   * - VSS
     - 9.86 + 50 i
     - 50 + 50 j

One third of the M7 tracks over the block (33.4%) is kept free for the chip's
SerDes-to-MAC buses, in ten bands that run the full height of the outline.
The block has no shape on M7 inside them, and the top's LEF shows them open.
The block's own M7 wiring and straps use the rest, in the corridors where the
lane links run to the merge.

.. list-table:: Reserved M7 bands (um)
   :header-rows: 1

   * - band
     - x from
     - x to
   * - k = 0 to 9
     - 12.00 + 13.80 k
     - 22.80 + 13.80 k

- The top's M7 straps stand in the 3 um gaps between the bands, at the band
  pitch. Six pairs stand at the layer's narrow spacing west of the lanes'
  centre line (x 154.7 to 162.0), the last pair straddling it, because the
  lanes draw nearly all of the block's current. At four levels three more
  narrow-spaced pairs stand east of the line and two pairs at the band
  pitch east of them (x 175.3 and 189.1), all outside the bands.
- M8 and M9 carry power only. The chip may route over the block on M8 and M9
  only where its own grid allows.

Placeholder SRAM models
-----------------------

The lanes' 72 SRAMs use the kit's placeholder models (``fakeram_256x128``,
``fakeram_256x64``, ``fakeregfile_64x64``, ``fakeregfile_32x46``), whose
timing, energy and abstracts are not those of a real memory. The following
figures rest on them and must be taken again with the chip's memories:

- all power figures and the static drop, and with them the bump plan's
  margin. Sign-off puts the lane's SRAMs at 22.3 mW on the workload (runs R2 and R3),
  over the specification's budget of 2.0 mW per 256-word SRAM and 0.8 mW per
  smaller one, 20.4 mW for the lane. At line rate they come to 64.0 mW per
  lane (run R2). A memory meets its budget at line rate when its energy per
  access, at the kit's 128.9 uW leakage, is at most the figure in the table
  below.
- every timing path into or out of an SRAM, and the lanes' Liberty and the
  top's, since the SRAM clock pins are among the lanes' tree sinks.
- the lane's outline and macro placement, which follow the models' LEF.

.. list-table:: Energy per access that each SRAM's budget allows at line rate
   :header-rows: 1

   * - SRAM
     - accesses a cycle
     - budget (mW)
     - energy per access (pJ)
   * - context RAM (32x46)
     - 1.488
     - 0.8
     - 0.376
   * - header bank 0 / 1 / 2 and 3 / 4 to 7 (64x64)
     - 0.496 / 0.744 / 0.992 / 1.240
     - 0.8
     - 1.128 / 0.752 / 0.564 / 0.451
   * - vector banks 0 and 1 / 2 and 3 (64x64)
     - 1.240 / 0.992
     - 0.8
     - 0.451 / 0.564
   * - field table (256x128), tree levels (256x64)
     - 0.992
     - 2.0
     - 1.572

The rates are those of 297.6 Mpps per port with four headers a packet at
offsets 0, 14, 18 and 38 and the workload's tables. The kit's views charge
2.69 pJ an access.

Five-level derivative
---------------------

The five-level derivative (``prs_top5``, runs/derivative.rst) has the
ports, registers, clocks, resets, port budgets, supplies and scan chains of
the block above. Where it differs, the figures below come from run RL7:
the derivative of run RL6 (``make signoff5`` from a clean checkout of commit
``666f50c``) with its top laid out again, its trunk sized by mean arrivals
and again on its routed wires, and every five-level level signed off at
commit ``1340422``. Its
hand-off (``make handoff VARIANT=5``, under build/handoff5) was built on
RL7's runs and passes the hand-off check on both revisions at every corner
(run HO9).

.. list-table:: Where the five-level block differs
   :header-rows: 1

   * - item
     - four levels (R5)
     - five levels (RL7)
   * - outline (um)
     - 322.92 x 484.38
     - 330.534 x 495.72
   * - stream pins, west edge
     - lane rows at y 2.184, 101.544, 277.152, 376.512
     - lane rows at y 2.19, 104.526, 283.104, 385.44
   * - vector pins, east edge
     - from y 201.984 + 3.036
     - from y 207.936 + 3.036, the merge 6.912 um further east
   * - APB and test pins
     - north edge, x 1 to 120
     - the same
   * - mean arrival of the block's ``clk`` registers, SS / FF (ps)
     - 538.9 / 308.1 (clock report, run R5)
     - 553.8 / 337.5 (clock report, run RL7)
   * - partitions' clocks
     - the tree builder's, with computed lags
     - a scripted trunk from the port to each partition pin, sized to each
       partition's flop mean at SS and FF, and by threshold again on the
       routed wires
   * - static IR drop in the top's grid at line rate
     - 1.44% (budget 1.5%)
     - 1.39%
   * - block power at TT over the parse window
     - 361.3 mW
     - 380.2 mW
   * - SRAMs
     - 72, lane budget 20.4 mW
     - 76, lane budget 22.4 mW

The chip's bumps follow the same plan of columns on a 50 um pitch, aligned
to the lanes' centre line, which lies at x 165.267 um in the five-level top
(signoff/prs_top5.toml, written by scripts/bump_sources.py).
