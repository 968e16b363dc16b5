Sizing from the first synthesis
===============================

The plan sets the tree depth after the first synthesis, to bring the block
nearest 114,000 cells. We synthesized every level at the slow corner with
scan-ready flops and clock gates in, registers kept by name (run S1, commit
``7b0c151``, ``make synth-prs_lane synth-prs_merge synth-prs_top``). The lane
was also synthesized at each allowed depth with the same settings.

.. list-table::
   :header-rows: 1

   * - TREE_LEVELS
     - lane cells
     - block cells (4 lanes, merge, top)
     - SRAMs
   * - 4
     - 25,434
     - 133,993
     - 72
   * - 5
     - 26,499
     - 138,253
     - 76
   * - 6
     - 27,511
     - 142,301
     - 80

The per-depth lane counts come from the lane's trial synthesis script under
build/ with the same libraries and register policy, before the flow's own
synthesis existed. The flow's synthesis at depth 4 gave 25,938 lane cells.

Every depth is above the estimate, so we chose the smallest, four levels.
Throughput does not depend on the depth, and the loop shortens to 14 cycles.
The block then holds 72 SRAMs instead of the 76 counted at five levels.

The size is above the estimate for these reasons, all of which are function:

- Synthesis keeps every register by name, so duplicated select registers and
  the status bits that only the lane ECO uses stay in (about 5% of the lane).
- The flops of the kit have only an inverted output, so many cells are
  inverters behind them: about 2,400 of the top's 6,258 and 3,300 to 4,000
  of the merge's.
- The merge holds 11,819 flops (three 576-bit entries per lane, the crossbar
  selects and the pipeline), against 20,000 cells estimated in all.

No logic was added or removed to reach a size.
