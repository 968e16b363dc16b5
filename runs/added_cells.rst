Setup repair and port buffers by kind
=====================================

``make hold-buffers`` counts the cells that each level gains after
synthesis. It now also splits the setup repair and the port buffers by kind,
counts the synthesized cells whose master changed, and lists every added cell
whose outputs reach no timing endpoint. An endpoint is a register, latch or
clock gate input, an SRAM or partition pin, or an output port. Such a cell
fails the target. The figures below come from the release 1.0 flow rebuilt
at commit ``9a0cb1d``, counted with ``HOLD_BUILD`` naming that build. Its
hold buffers equal run R1's at every level (1,263, 5,827 and 3,358).

Setup repair
------------

Rebuffering inserts buffers and inverter pairs under one prefix, so the
count tells them apart by master. Load splitting and gate cloning added no
cell at any level.

.. list-table:: Setup repair cells of the final layouts
   :header-rows: 1

   * - kind
     - lane (each)
     - merge
     - top
     - block
   * - rebuffer, buffers
     - 891
     - 870
     - 1,148
     - 5,582
   * - rebuffer, inverters
     - 1,239
     - 638
     - 1,088
     - 6,682
   * - remapped gates
     - 151
     - 29
     - 2
     - 635
   * - all
     - 2,281
     - 1,537
     - 2,238
     - 12,899

The block's 12,034 setup repair cells in the release record are run F2's
count (Hold budgets between partitions, Where the added cells come from).
The rebuilt release gives 12,899. The lane does most of its setup repair at
placement (2,130 of 2,281). The top has 722 such cells after placement and
2,214 after the tree stage, where 836 of its repair buffers drive partition
pins.

Repair also resizes cells that synthesis made, which adds no cell. At the
final layouts 9,640 of the lane's synthesized cells, 13,371 of the merge's
and 3,622 of the top's carry another master. Most of them are the scan swap
(7,022, 11,819 and 3,104 flops). The rest are drive changes (664, 737, 311),
threshold changes (1,720, 473, 141) and both (234, 337, 66), with 5 changes
of function in the merge.

Port buffers
------------

The flow buffers every data port at placement (``inputN``, ``outputN``).
Inputs that its buffering passes over are buffered afterwards under the
port's name, and the top's scan outputs have buffers of their own.

.. list-table:: Port buffers of the final layouts, by kind and interface
   :header-rows: 1

   * - kind
     - lane (each)
     - merge
     - top
     - block
   * - input
     - 415: ``in`` 264, ``tbl`` 143, ``scan`` 4, ``lane_id`` 2, ``link`` 1,
       ``rst`` 1
     - 2,404: ``link0`` 580, ``link1`` 579, ``link2`` 580, ``link3`` 580,
       ``cfg`` 79, ``scan`` 4, ``rst`` 1, ``vec`` 1
     - 1,124: ``port0`` to ``port3`` 267 each, ``apb`` 49, ``scan`` 6,
       ``vec`` 1
     - 5,188
   * - input after placement
     - 2 (``in_bytes``)
     - 1 (``scan``)
     - 3 (``presetn``, ``rst``, ``test``)
     - 12
   * - output
     - 714: ``link`` 580, ``tbl`` 129, ``scan`` 4, ``in`` 1
     - 650: ``vec`` 577, ``cfg`` 65, ``scan`` 4, ``link0`` to ``link3`` 1
       each
     - 620: ``vec`` 577, ``apb`` 34, ``scan`` 5, ``port0`` to ``port3`` 1
       each
     - 4,126
   * - scan out
     - 0
     - 0
     - 3
     - 3
   * - all
     - 1,131
     - 3,055
     - 1,750
     - 9,329

Note that each bit that crosses a partition edge is buffered on both sides.
A lane's link output buffer drives the merge's link input buffer, a stream
bit passes the top's input buffer and then the lane's, and each bit of the
downstream vector passes the merge's output buffer and the top's. These
buffers all serve a path, so none is listed below. Three ports have no flow
buffer, and a rebuffer is their first cell instead (the lane's ``in_last``
and ``scan_in[0]``, the merge's ``link1_backlog[0]``).

Cells that serve no path
------------------------

No added cell serves no path, at any stage of any level::

  hold buffers: prs_lane final:   added cells that serve no path: 0
  hold buffers: prs_merge final:   added cells that serve no path: 0
  hold buffers: prs_top final:   added cells that serve no path: 0

The check follows every net back from the endpoints through combinational
cells. A cell is listed when none of its outputs is reached: an open
output, an output net with no load, or loads that reach no endpoint. An
input port with no load would leave its buffer on an unloaded net and is
caught the same way. We saw it fail once, on a small layout in
``tests/cases/hold_buffers/no_path`` with an unloaded port buffer, an
unloaded rebuffer inverter, an inverter with an open output and the split
buffer that drives it. ``make checks-selftest`` now runs that case::

  hold buffers: prs_lane final:   added cells that serve no path: 4 (setup repair 3, port buffer 1)
  hold buffers: prs_lane final:     no path: input2 (BUFx2_ASAP7_75t_R, port buffer, port b): output net has no load
  hold buffers: FAIL, 4 added cells of prs_lane final serve no path

Since none was found, no flow change is proposed.

Not checked
-----------

- Partition pins count as endpoints at the top. A partition input that the
  partition itself leaves unloaded would hide a top buffer that serves no
  path. The partitions' own counts find no unloaded input buffer, so this
  case does not arise in this build.
- A cell driven only by a constant serves no timing path either. The check
  does not look for it.
- ``make checks-selftest`` as a whole was not run. Its new cases were run on
  their own.

Release run
-----------

In the release run R2 (record "Release 1.1 run") setup repair is 2,438 cells in
each lane, 1,934 in the merge and 2,271 at the top (13,957 in the block),
port buffers 1,129, 3,055 and 1,747 (9,318), and no added cell serves no
path at any level.
