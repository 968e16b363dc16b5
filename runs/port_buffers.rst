Port buffers (runs PB0 to PB4)
==============================

Each level's flow puts a buffer on every data port before global placement,
moves it beside its pin and keeps it from repair (flow/port_buffers.tcl).
Release 1.1's run R2 counts 9,318 such buffers in the block. The merge routes
at 51.8% of its core against its planned 50%, and its 2,320 link input
buffers take about 170 um2 of it (1.4 points). This record measures what
each group of port buffers serves, gives the rule that the flows now follow,
and counts the cells of every level before and after.

The base, run PB0, is the build of main at commit ``d45c967``: its lane and
merge equal R2's cell for cell, and its top is run B4's (top clock balance
record). Figures come from ``make port-survey`` (each port on the level's
sign-off parasitics), ``make hold-buffers``, ``signoff run ... --only
timing`` and the own checks, as named. Flows ran on 2 to 4 threads and
sign-off on 4 jobs.

What each buffer serves
-----------------------

The survey follows each input from its pin through the buffers that are the
only load of their net, up to the first other cells, and each output back
to the cell that drives it. For each port it reads the wire from the pin to
the farthest first cell, the capacitance of the net behind the port's first
cell (what the parent would drive without that buffer), the slew at SS, and
the hold slack at FF. The parent gives each partition output 5 fF
(``set_load``), so a partition input that showed more than that would load
its driver beyond its own budget. Flat hold is the worst hold slack at FF
through each partition pin in flat timing, from ``make views-top-compare``.

.. list-table:: Port groups of run PB0 (median / largest, hold in ps at FF)
   :header-rows: 1

   * - level, group
     - ports
     - wire to first cell (um)
     - behind the buffer (fF)
     - ports with a hold buffer
     - least flat hold at the pin
     - the buffer serves
   * - lane ``in_*``
     - 267
     - 12.3 / 169.9
     - 1.9 / 11.6
     - 259
     - 10.9
     - hold (one HB4xp67 behind most bits)
   * - lane ``tbl_*`` in
     - 143
     - 30.5 / 53.8
     - 5.1 / 10.5
     - 69
     - 29.2
     - load on about half the bits, hold
   * - lane ``link_*`` out, ``tbl_*`` out
     - 580, 129
     - 18.0 / 102.7, 11.4 / 40.2
     - outside load 5 fF
     - 0
     - 36.3, 23.9
     - the parent's load and the wire from the register
   * - merge ``link0_*`` to ``link3_*``
     - 4 x 580
     - 41.0 to 44.3 / 178.3
     - 8.3 to 9.1 / 20.9
     - 103, 359, 256, 0
     - 84.4, 51.1, 36.3, 72.9
     - load on most bits (over the 5 fF of the lane's output), hold on links
       0 to 2
   * - merge ``cfg_*`` in
     - 79
     - 23.6 / 45.2
     - 3.2 / 7.7
     - 43
     - 47.0
     - hold, load on a few bits
   * - merge ``vec_*`` out, ``cfg_*`` out
     - 577, 65
     - 44.7 / 134.8, 13.4 / 37.8
     - outside load 5 fF
     - 0
     - 65.4, 25.9
     - the parent's load and the wire from the register
   * - top ``port0_*`` to ``port3_*`` in
     - 4 x 267
     - 10.8 (the lane's pin)
     - 1.6 / 7.8
     - 81, 17, 8, 86
     - not a partition pin
     - hold on lanes 0 and 3
   * - top ``vec_*`` out
     - 577
     - 10.9 (the merge's pin)
     - outside load 10 fF
     - 0
     - not a partition pin
     - the chip's load
   * - top ``apb_*``
     - 51 in, 34 out
     - 81.0 / 275.1, 147.8 / 258.8
     - 11.0 / 23.4
     - 0
     - not a partition pin
     - load and wire

The slew at SS was at most 181 ps at every port of PB0. Flat timing gives
every partition input at least 10.9 ps of hold at FF, so the hold that the
port groups ask for comes from the partitions' own budgets, which this work
keeps, and not from the flat design. At the merge's links flat timing gives
36.3 to 84.4 ps where the merge's own sign-off gives 6.6 to 21.7 ps, so the
link budgets (35, 15, 20 and 50 ps) lie about 30 to 70 ps below what the
top provides.

Had only load, wire and hold counted, an input whose net behind the buffer
holds at most 5 fF and that had no hold buffer could have lost its buffer:
8 in a lane, 248 in the merge (162 of them on link 3, 18 um2 or 0.14 points)
and 885 at the top, mostly stream bits 10.8 um from the lane's pin. Every
output drives the parent's load and keeps its buffer on that count alone.

The rule
--------

Sign-off asks for a buffer at every digital port that switches (``signoff
help checks``, electrical), and a port without one fails the electrical
check at its own level. So every port keeps exactly one buffer, whatever its
wire and load, and no port buffer was removed. What the layout did add
beyond that one cell was the hold buffer behind it: 334 on port inputs in
each lane and 768 in the merge, about one a bit, and 192 at the top. These
go:

- Before each hold repair, at the tree stage and on the global routes, a
  port whose path misses ``PORT_HOLD_MARGIN`` at FF has its own buffer made
  the smallest delay cell of ``HOLD_DELAY_CELLS`` that meets it, or the next
  larger if it is a delay cell already, while its setup slack stays at or
  above the setup margin (flow/port_delay.tcl). Hold repair adds a cell only
  where even ``HB4xp67`` falls short of ``HOLD_SLACK_MARGIN``. Sign-off
  counts a delay cell as a buffer, as it did at R2's ports whose first cell
  was a hold buffer.
- ``PORT_HOLD_MARGIN`` is 10 ps against the repair's 5 ps. With 5 ps (run
  PB2) the merge's sign-off read +0.2 ps of hold on ``link2_meta[63]``, and
  of the 573 merge ports within 15 ps at global route the worst lost 9.6 ps
  from the global routes to sign-off's extraction (7.5 ps in the lane). A
  ``BUFx2`` and an ``HB2xp67`` take the same five sites, so the larger aim
  costs little area.

Runs
----

- PB1: the swap at the tree stage alone (the change of commit ``8072cc5``),
  lane and merge. The tree stage's hold repair then added none in the merge
  (768 in PB0), but 65 hold buffers came back at global route.
- PB2: commit ``cca9456``, the swap on the global routes too. The lane and
  merge ran through sign-off's timing group.
- PB3: commit ``d1f7da7``, the 10 ps aim. The lane and merge ran through
  sign-off's timing group, and the top from floorplan to GDS on their views.
- PB4: commit ``476bb21``, with outputs as well. The partitions came out
  byte for byte as in PB3. The top, whose vector outputs fell under the
  margin at global route, was rebuilt and signed off. Built again at commit
  ``aa1e9fd``, every final DEF and view was unchanged.

Results
-------

.. list-table:: Added cells by kind at the final layouts (``make hold-buffers``)
   :header-rows: 1

   * - kind
     - lane PB0
     - lane PB4
     - merge PB0
     - merge PB4
     - top PB0
     - top PB4
   * - hold buffers
     - 346
     - 41
     - 784
     - 17
     - 300
     - 84
   * - of them on port inputs
     - 334
     - 32
     - 768
     - 15
     - 192
     - 8
   * - port buffers
     - 1,129
     - 1,129
     - 3,055
     - 3,055
     - 1,747
     - 1,747
   * - of them delay cells
     - 0
     - 361
     - 0
     - 710
     - 0
     - 913
   * - setup repair
     - 2,438
     - 2,318
     - 1,934
     - 2,108
     - 2,273
     - 2,282
   * - electrical repair
     - 4
     - 5
     - 23
     - 28
     - 495
     - 440
   * - clock tree
     - 218
     - 218
     - 572
     - 572
     - 320
     - 433
   * - ties, other
     - 71, 0
     - 71, 0
     - 0, 2
     - 0, 2
     - 6, 16
     - 6, 10
   * - placed cells
     - 29,946
     - 29,527
     - 32,280
     - 31,691
     - 11,385
     - 11,230

The block places 161,029 cells instead of 163,449, with 265 hold buffers
instead of 2,468, against R2's 346, 784 and 595 (lane, merge, top). The
top's hold ECO stage added 4 cells (6 in PB0). No added cell serves no
path at any level. Port buffers stay at 9,318, 3,067 of them delay cells.

.. list-table:: Layout and sign-off figures (``--only timing``, 8 checks each)
   :header-rows: 1

   * - figure
     - lane PB0
     - lane PB4
     - merge PB0
     - merge PB4
     - top PB0
     - top PB4
   * - routed utilization
     - 46.5%
     - 46.4%
     - 51.8%
     - 51.4%
     - 79.0%
     - 79.0%
   * - design area with taps (um2)
     - 11,966
     - 11,933
     - 6,464
     - 6,413
     - 121,880
     - 121,851
   * - overflow at global route
     - 13
     - 15
     - 15
     - 14
     - 0
     - 0
   * - setup / hold at sign-off (ps)
     - +22.3 / +3.7
     - +50.8 / +1.2
     - +33.8 / +4.6
     - +33.2 / +4.0
     - +65.0 / +8.4
     - +68.3 / +8.4

Utilization is detailed placement's at the global-route stage, and the
design area is the flow's after routing, with taps and the lane's SRAMs. Detailed routing left no violation
at any level. The merge's area changed by kind as follows, in um2: hold
buffers 58.2 to 1.4, port buffers 226.3 to 228.1 (the wider delay cells),
setup repair 168.4 to 171.2.

.. list-table:: Own checks, PB0 against PB4
   :header-rows: 1

   * - check
     - PB0
     - PB4
   * - flat timing, func (setup SS / hold FF)
     - +22.3 / +7.1 ps, pass
     - +50.8 / +4.0 ps, pass
   * - flat timing, shift
     - +606.2 / +7.1 ps, pass
     - +596.9 / +4.0 ps, pass
   * - views against partitions (``make views-compare``)
     - 1.0 ps (lane), 0.9 ps (merge) in R2
     - 1.0 ps (lane, ``lane_id[0]`` setup at SS), 0.9 ps (merge), pass
   * - views at the top against flat timing
     - setup +0.1, hold +1.0 ps optimistic, pass
     - setup +0.4, hold +1.0 ps optimistic, pass
   * - clock report, span of the partitions' means (SS / FF)
     - 30.3 / 10.9 ps, pass
     - 34.9 / 19.5 ps, pass

The worst flat hold path of PB4 lies inside the merge (``link_word_q[373]``
of lane 0's buffer), as in the merge's own sign-off. Through the partition
pins flat hold is at least 11.4 ps at the lanes' stream inputs and 45.5 ps
at the merge's links.

The merge's utilization
-----------------------

The merge routes at 51.4%, 0.4 points below R2 and still 1.4 points over its
plan, so the aim of one point is missed. The hold buffers that came off were
most of what the port groups added beyond their one buffer. The rest is set
by sign-off's buffer at each port, 3,055 port buffers in the merge (228
um2, 1.8 points), which no flow setting can remove. Without that rule the load and
hold measures above would free only 248 merge inputs (0.14 points), since
most link bits sit 41 to 44 um (median) from their register and would show
the lane's output 8 to 9 fF. The other added cells are setup repair (171
um2), the clock tree (123 um2) and taps (40 um2), which this item leaves
alone.

Weaknesses and what was not run
-------------------------------

- The lane's own hold at sign-off fell from +3.7 to +1.2 ps, on stream
  inputs whose port buffer is an ``HB2xp67`` (``in_data[222]``). Flat timing
  gives those pins at least 11.4 ps, but the lane's margin against its own
  budget is thin, and the drift from the global routes to sign-off is known
  from one run of each partition.
- The swap checks hold and setup but not slew. Delay cells that drive long
  wires or the top's 10 fF output load reach 259 ps at SS (top
  ``vec_data[369]``, 95 top outputs over 200 ps) against Liberty's 320 ps and
  the 256 ps that repair aims at with its 20% margin. Sign-off's electrical
  check passed at every level.
- The top's tree came out deeper against the new views (its own flops' mean
  at SS from 525.6 to 556.8 ps, clock tree cells 320 to 433). The clock
  report still passes. The flow's own final report of the top reads -7.2 ps
  of setup on ``rst_n`` into the APB logic, a path that sign-off reads at
  +68.3 ps, as in earlier top runs.
- Only sign-off's timing group ran, at every level: no whole run, no ECO
  revision and no hand-off. Scan shift, the unknown-output check and the
  equivalence check were not run on these layouts. The swap changes only the
  masters of port buffers to delay cells of the same function.
- The merge's link budgets, which flat timing shows about 30 to 70 ps short
  of what the top provides, were kept as asked. They set the hold need of
  the 671 link delay cells, which cost area only where an ``HB3xp67`` or
  ``HB4xp67`` was needed.
