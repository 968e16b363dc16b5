Elblag-PRS integration notes
============================

The chip carries sixteen Elblag-PRS blocks, one per four-port pipe. Each block
is delivered as a hardened top (``prs_top``) with its lanes and merge inside.
These notes list what the chip must provide and what it can rely on. The ports
and registers are specified in the interface specification (doc/interface.rst).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - notes
   * - ``clk``
     - 1.2 GHz
     - pipe clock, west edge
     - shared with the four MACs and the first match-action stage
   * - ``pclk``
     - 100 MHz
     - APB fabric, north edge
     - asynchronous to ``clk``

- The port budgets of the top count from the mean clock arrival at the port
  registers. The insertion delay of ``clk`` to those registers is published in
  the timing model of the top, and the chip's clock tree must balance it
  against the MACs and the match-action stage.
- Each timing view is timed at its own corner on the parasitics of the
  block's sign-off run, with propagated clocks and without input drivers, so
  that the chip's own drivers enter through the tables.
- ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk`` are the
  earliest and the latest arrival at the block's registers and SRAM clock
  pins, with the 5% derates in them, as sign-off times them. A timer reads
  them as they stand and adds no derate.
- The mean arrival at the registers, which the port budgets and the balance
  between blocks refer to, lies between the two. In the lane's view at
  SS the range is 195 to 290 ps from an ideal clock edge at the pin, and the
  mean arrival at its flops is 261 ps (run V1). A tree builder that
  balances the block's clock pin against ``max_clock_tree_path`` therefore
  clocks the block early, and the chip should balance against the mean. The
  top does the same for its lanes and merge with a lag on their clock pins.
- The skew of the port registers about their mean arrival is held to 30 ps
  inside the block.
- In test, both clocks are driven by the tester at 100 MHz.

Resets
------

- ``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized
  inside the block. Both clocks must run while a reset is low.
- The minimum low times are given in the interface specification. A shorter
  pulse may be missed by one of the clock domains.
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
- ``portN_ready`` and ``vec_valid`` leave flops at the block's edge, and the
  inputs are captured in flops at the edge.

Test
----

- ``scan_en`` and ``test_mode`` are 0 in function. ``scan_in[3:0]`` and
  ``scan_out[3:0]`` are the ``clk`` chains, ``scan_in[4]`` and ``scan_out[4]``
  the ``pclk`` chain. Scan shift runs at 100 MHz.
- In ``test_mode`` the reset synchronizers are bypassed, so the tester drives
  the resets directly.

Power and routing over the block
--------------------------------

- The block's grid runs on M8 and M9 over the whole outline and is fed from
  the chip's bump array. We plan each rail's bumps on a 50 um pitch, staggered
  between VDD and VSS, and the static drop within the block is budgeted at
  1.5% of the supply in the top grid and 1.0% in each partition.
- Bump plan, in the block's coordinates (um): VDD bumps at x = 13.06 + 50 i,
  y = 25 + 50 j; VSS bumps at x = 9.86 + 50 i, y = 50 + 50 j, every pad inside
  the outline. Each is a 16 um pad over one M9 strap of its rail (M9 straps
  1.6 um wide, VSS and VDD 3.2 um apart, pairs on a 12.5 um pitch). One M9
  pair and one bump column of each rail straddle the lanes' centre line at
  x = 161.46, 1.6 um either side of it. The drop figures in the sign-off runs
  assume exactly this plan.
- The lanes draw nearly all of the block's current. The top's M7 straps stand
  at the layer's narrow spacing in six pairs west of the lanes' centre line
  (x 154.7 to 162.0), the last pair straddling it, and elsewhere at the pitch
  of the reserved M7 bands. No signal of the block uses M7 there.
- The drop analysis takes each SRAM at the kit model's figure on the
  workload, which is above the specification's budget of 2.0 mW per 256-word
  SRAM and 0.8 mW per smaller one for most of them. Both are estimates, since
  the kit's SRAM energy figures are placeholders.
- One third of the M7 tracks over the block is kept free by routing
  blockages for the chip's SerDes-to-MAC buses. The block's own M7 wiring uses
  the other two thirds, in the corridors where the lane links run to the
  merge.
- M8 and M9 carry power only. The chip may route over the block on M8 and M9
  only where its own grid allows.
