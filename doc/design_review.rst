Design review
=============

The plan was reviewed before design work by reviewers who took no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported the faults they could show. A second review of the plan
followed later. Each row gives the failing case, its severity, the fix now in
the specification, and the bench run or flow run that covers it. Bench runs
are named by their ``+test=`` argument. Each of them passed in the bench
check of every level's sign-off in the release run R3 (release 1.2), as in
runs R2 (release 1.1) and R1 (release 1.0).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four-header packets at full rate keep both ports of the 1R1W context
       RAM busy, so an extra write at allocation and read at retirement give
       5 cycles a packet, 240 Mpps.
     - high
     - Allocation and retirement fields live in per-context flops. A first
       transition takes its loop state as zero.
     - ``workload`` (``FIGURE port_mpps``), and the lane's assertion of at
       most one read and one write of the context RAM in a cycle.
   * - R2
     - Two credits against a lane-to-merge loop of 8 to 10 cycles give 240 to
       300 M vectors/s before any round-robin wait.
     - high
     - No retiming on the link or credit path. The loop is counted register
       by register (specification, Credit loop) and the lane holds three
       credits.
     - ``workload``, and ``credits`` (credits withheld and then flooded, with
       the merge's overflow assertion).
   * - R3
     - With a flop before every SRAM input and after every output, a tree
       level takes three cycles and the loop 20 or 21.
     - high
     - Loop SRAM addresses are formed by logic in the cycle before the
       macro's edge. The level-1 read overlaps the rotate. The loop is
       ``2 x TREE_LEVELS + 6`` cycles.
     - The lane's loop latency assertion in every run, and the lane's placed
       timing.
   * - R4
     - A registered grant seen against an occupancy and a credit count that
       change one cycle later grants one vector twice.
     - high
     - A grant counts against the buffer and the downstream credits in the
       cycle it is made.
     - ``credits`` (one active port, downstream credit count of 1), and the
       merge's assertions on underflow and empty grants.
   * - R5
     - A core reset alone lets a MAC's mid-packet beat in as a first beat,
       with configuration registers back at reset values and the downstream
       credit count at 8.
     - high
     - The core reset clears the parse enable. Ready and vector valid stay
       low until software has rewritten the configuration. The outcome of a
       MAC that resumes mid-packet is specified.
     - ``core_reset``.
   * - R6
     - At offset 126 the header window reads rows of the next context.
     - high
     - Each bank's row is clamped to the context, and bytes past the received
       count read as zero.
     - ``windows``.
   * - R7
     - A looping parse graph never reaches a final leaf, fills all contexts
       and hangs the port.
     - high
     - A parse ends at an offset past 127 or at the transition limit, each
       with its own status.
     - ``ends``.
   * - R8
     - The lane ECO needs new flops and a per-context byte count of 224
       flops in a frozen tree.
     - medium
     - The base carries the end flags to the write-back and the received
       count into the offset-update stage.
     - Carried flags and count in the base (``ends``, ``windows``); the lane
       ECO built by its stage on the routed lane of run R2 with 6 new cells
       and no flop, proved equal to the patched RTL, SIGNOFF PASS as
       ``prs_lane_eco`` with the layout frozen (runs R1 and R2).
   * - R9
     - Clock insertion was counted against the east port budget.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers.
       Insertion is published in the timing model.
     - The top's sign-off clocks and sdc checks, which passed in runs F1, F2,
       G1, R1 and R2, and the top's timing view with its clock insertion per
       corner in the hand-off (runs HO2 and HO3).
   * - R10
     - 578 vector pins do not fit on a 40 um merge edge.
     - medium
     - The middle row is about 60 um tall and the pins use M4 and M6.
     - The floorplan check (``make check-floorplan``) and the merge's and
       top's routing in runs R1 and R2 (no router violation, the merge's pins
       frozen through its ECO).
   * - R11
     - The kit's SRAM clock energy gives about three times the planned SRAM
       current.
     - medium
     - The drop analysis takes each SRAM at the kit's figure on the workload,
       the higher of the two for most SRAMs. Every SRAM clock is gated when
       idle, and a header bank is read only for a group within the received
       bytes.
     - The lane's sign-off power and drop checks in run R2 (0.57% drop, with
       the kit's 22.3 mW of SRAM power against the 20.4 mW budget; run R1
       0.64%), and the SRAM power report (``make sram-power``), which fails
       on that budget.
   * - R12
     - The SRAM hold of 50 ps against a flop's clock-to-output at FF needs
       one to two thousand hold buffers per lane.
     - medium
     - SRAM clock pins sit on the register tree ahead of their flops, and
       channels beside the pin edges leave room for buffers.
     - The lane's clock tree and hold repair in run R2: 346 hold buffers,
       6 of them on SRAM pins, hold slack +3.7 ps (``make hold-buffers``;
       run R1 1,263, 32 and +12.3 ps). Release 1.2 (run R3) places 41, 6
       on SRAM pins, with +2.7 ps, since ports take delay cells as their
       port buffers.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An asynchronously asserted APB reset reaches the address flops before
       a pclk edge and the request flop after it, so the core takes a write
       of entry 0.
     - high
     - Both edges of each reset pass through plain flops in their clock
       domain, only the registered output is distributed, and the core
       captures the command when it sees the request.
     - ``reset_sweep``.
   * - S2
     - The initial-credit register could never change the vector credit
       count.
     - high
     - The count is loaded from the register when the parse enable is first
       set after a core reset.
     - ``credit_init``.
   * - S3
     - Table accesses at one every 84 clk cycles take a lane below the
       minimum-frame rate.
     - medium
     - Bubbles on a lane are at least 256 clk cycles apart while parsing is
       enabled.
     - ``table_traffic``.
   * - S4
     - The status is not defined when two end conditions meet in one
       transition.
     - medium
     - One priority: truncation, done, offset past 127, transition limit.
     - ``ends`` (each pair in one transition).
   * - S5
     - The received byte count does not reach the offset-update stage, so
       the lane ECO needs about 168 cells of selection.
     - medium
     - The base carries the received count into the offset-update stage and
       uses it for the length overrun flag in the metadata.
     - ``windows`` and ``ends`` (overrun flag). The lane ECO takes 6 cells
       at the leaf and leaves the offset-update stage untouched, at 62.9 ps
       of setup slack in sign-off in run R3 (22.3 ps in R2, where it was the
       lane's worst path, and 49.9 ps in R1); the 83.3 ps planned for a
       compare there are not needed.

ECO revision
------------

Both ECOs were specified as changes to the base and checked against the
same cases as the base, with the cases below added.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - case
     - severity
     - handling
     - covered by
   * - EC1
     - A length field that reaches past the remaining window must end the
       parse with the truncation status, also when it meets another end
       condition in the same transition.
     - high
     - A length-rule transition whose next offset passes the received byte
       count ends with ``TRUNC``, the condition of the base's overrun flag,
       so no compare is added, and the base's status priority applies.
     - The ECO bench cases (in range, exactly at the window, one past it,
       zero, a field in the window's last byte, each with every other end
       condition) in ``prs_lane_eco`` and ``prs_top_eco`` of runs R1,
       R2 and R3, SIGNOFF PASS in each.
   * - EC2
     - The deepest backlog must win, ties must rotate, and a lane that stays
       shallowest must still be served once the others drain.
     - high
     - The arbiter compares the lanes' backlog registers, loaded from
       ``link_backlog`` at every edge, and the round robin decides only among
       lanes that tie.
     - The ECO bench cases (strict order, every pair tied, all four equal,
       the shallowest lane, credits withheld and released, the workload at
       299.5 Mpps on the slowest port) in ``prs_merge_eco`` and
       ``prs_top_eco`` of runs R1, R2 and R3, SIGNOFF PASS in each.
   * - EC3
     - An ECO that moves frozen cells or the clock tree changes the views
       that the top was signed off with.
     - medium
     - Each ECO is a scripted stage that places only new cells in filler
       gaps, swaps thresholds in place and routes the touched nets alone.
     - The ``frozen`` check of each ECO configuration (ports, pins, pin
       order, outline, clock tree and placement unchanged), 6 and 84 cells
       added plus moved against at most 150 (runs R1, R2 and R3).

Five-level derivative
---------------------

The derivative's part of the plan was reviewed against the budgets with the
requirements and the four-level design's figures. Each finding is fixed in
the plan and the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - case
     - severity
     - handling
     - covered by
   * - D1
     - The partitions' hold budgets were measured in flat timing at FF on
       the four-level top. A rebuilt top with new rows and a new tree beside
       a frozen merge can land a lane 10 ps later at FF and fail flat hold
       while every level passes alone.
     - high
     - The hold budgets are derived again from flat timing of the
       five-level top at FF (``make hold-budgets VARIANT=5``) before the
       lanes' final build, and the frozen merge's budgets and clock-pin slew
       are requirements on the new top.
     - Flat timing of the five-level block at FF in both modes, and the
       hold budget report of run DV1 (Five-level derivative record).
   * - D2
     - The 50 ps span between partitions came from the four-level link
       derivation, and one four-level build at 50.1 ps failed flat setup by
       15.3 ps. At five levels lane 0's link crosses a taller lane 1.
     - high
     - The span limit is derived again from the five-level top's link
       paths (``make link-wires VARIANT=5``), and flat setup at SS in both
       modes gates ``prs_top5``.
     - The clock report against the derived span, and flat timing at SS in
       both modes, run DV1.
   * - D3
     - The four-level macro script puts a fifth tree bank in a column whose
       pins face the vector channel, so the level-4 select drives across two
       macro columns and the leaf word lands far from the key in a loop of
       exactly 16 cycles.
     - high
     - Every bank whose address depends on the key faces the key channel:
       levels 2 and 3 on its west side, levels 4 and 5 on its east side.
       Level 1, addressed from the tenant base and the state, takes the
       third column (flow/prs_lane5/macros.tcl).
     - The lane's placed timing at SS into and out of every tree bank
       (``make tree-paths VARIANT=5``) and its global route, run DL3.
   * - D4
     - The derivative's limits held no outline, so ``prs_lane5`` and
       ``prs_top5`` could be signed off at any size, and nothing in sign-off
       holds the aspect or the channels.
     - medium
     - Die-area ceilings from the upper estimate are in the limits. The
       utilization, the aspect and the channels are measured by the
       project's floorplan check.
     - The die-area goals of sign-off and ``make check-floorplan
       VARIANT=5``, runs DL3 and DV1.
