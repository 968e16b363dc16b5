SRAM power of the lane
======================

The lane holds 18 kit SRAMs: the context RAM, eight header banks, four vector
banks, the field table and four tree levels. The SRAM power report of run F2
(``make sram-power``) put them at 24.1 mW per lane against the 20.4 mW
budget, with 13 of the 18 over their own budget. We counted every SRAM access
of the sign-off workload run, compared each with what the parse uses, and
removed the header reads that no transition uses (commit ``c0e35db``). Run
SP1 is that commit's lane, rebuilt from synthesis to the final layout in our
own build and put through the sign-off power check. Every power figure here
is an estimate on the kit's placeholder SRAM views.

Accesses of the workload run
----------------------------

The sign-off power check simulates the bench's workload test on the lane's
final netlist and counts toggles over 17,550 cycles of ``clk`` (14.62 us).
Each lane parses 1,400 packets of 64 bytes with four headers (Ethernet at
offset 0, VLAN at 14, IPv4 at 18, UDP at 38), 5,600 transitions in all. We
ran the same test in the simulator with counters on the gated SRAM clocks.
It gives the same counts and puts every transition start between cycles
11,860 and 17,474, one start in 5,600 of those 5,615 cycles. Before cycle
11,860 the lane is reset, loaded with tables over APB and configured, and its
SRAMs are idle apart from the table writes.

Each SRAM clock pulses exactly in the cycles where its enable is high. For
header bank 0, for example, the read clock has 0.3192 rising edges per cycle
and ``ren_in`` is high 0.3191 of the time. So the counts below are both the
accesses and the clock pulses. They are the rising edges of the SRAM clock
pins in the sign-off activity of run F2.

.. list-table:: Accesses of one lane over the counted run
   :header-rows: 1

   * - SRAM
     - reads
     - writes
     - per packet (read / write)
     - the parse uses (read / write)
   * - context RAM
     - 4,200
     - 4,200
     - 3 / 3
     - 3 / 3
   * - header bank 0
     - 5,600
     - 1,400
     - 4 / 1
     - 1 / 1
   * - header bank 1
     - 5,600
     - 1,400
     - 4 / 1
     - 2 / 1
   * - header banks 2 and 3
     - 5,600
     - 1,400
     - 4 / 1
     - 3 / 1
   * - header banks 4 to 7
     - 5,600
     - 1,400
     - 4 / 1
     - 4 / 1
   * - field table
     - 5,600
     - 24
     - 4 / table writes
     - 4 / table writes
   * - tree level 1
     - 5,600
     - 24
     - 4 / table writes
     - 4 / table writes
   * - tree levels 2, 3 and 4
     - 5,600
     - 5, 7 and 7
     - 4 / table writes
     - 4 / table writes
   * - vector banks 0 and 1
     - 2,800
     - 4,200
     - 2 / 3
     - 2 / 3
   * - vector banks 2 and 3
     - 2,800
     - 2,800
     - 2 / 2
     - 2 / 2

While the lane parses, a count of 5,600 is one access per cycle. The table
writes come before the first packet and are bubble accesses of the table
load.

The kit's views
---------------

The four views (``fakeregfile_64x64``, ``fakeregfile_32x46``,
``fakeram_256x64`` and ``fakeram_256x128``) carry the same power figures.
The clock pins charge internal power on both edges with no condition. The
read clock of the ``fakeregfile_64x64`` view::

    pin(rclk)   {
        ...
        internal_power(){
            rise_power(fakeregfile_64x64_energy_template_clkslew) {
                index_1 ("0.009, 0.227");
                values ("1.345, 1.345")
            }
            fall_power(fakeregfile_64x64_energy_template_clkslew) {
                index_1 ("0.009, 0.227");
                values ("1.345, 1.345")

The enables, addresses, data and masks charge 0.013 pJ per toggle, and the
leakage is 128.9 uW (``cell_leakage_power : 128.900``).

An access therefore costs 2.69 pJ on any of the 18 SRAMs, and 1,400 accesses
over the counted run come to 0.258 mW. The clock pins carry 99.8% of a
header bank's internal power (1.288 of 1.290 mW in run F2). Holding an enable
low saves nothing by itself. Only a clock pulse that the gate holds back
saves power, and each wrapper already gates its clocks with its enables.

Cause and fix
-------------

Every transition read all eight header banks. A bank whose 8-byte group
starts at or past the packet's received byte count returns bytes that the
zero mask clears, and the length byte is never taken from such a bank. On
the workload's packets, bank 0 is read for nothing at offsets 14, 18 and 38,
bank 1 at 18 and 38, and banks 2 and 3 at 38. These are 7 of the 32 header
reads per packet.

Each header bank now has its own read enable in cycle 2. It is cleared when
the group that the bank would read starts at or past the received byte count
(``{group_row, b, 3'd0} < s2_bytes``), and the bank's read clock gate then
stays closed. Because the zero mask clears every byte of such a group, the
window and the length byte stay the same bit for bit whatever the table
holds. This follows from the rule alone; no formal comparison of the old
and the new RTL was run.

We found no other access that the parse does not use:

- The context RAM is read at every pick but a context's first and written at
  every write-back that continues the parse.
- The field table and the tree levels are read once per transition, and a
  table bubble opens only the bank it is aimed at.
- The vector banks are written only for valid extractors of a transition,
  never in a bubble, and every write has one 32-bit half in its mask. Each
  retirement reads the two rows.
- A beat writes four header banks, and beats after the fourth are not
  written.

Power before and after
----------------------

From ``make sram-power`` on run F2::

  sram power: gen_header[0].u_bank.u_macro     fakeregfile_64x64    1.422 mW of 0.8 mW, over (estimate)
  sram power: prs_lane 18 SRAMs 24.124 mW of 20.4 mW; top 96.497 mW of 81.6 mW (estimate)

and on run SP1::

  sram power: gen_header[0].u_bank.u_macro     fakeregfile_64x64    0.649 mW of 0.8 mW, within (estimate)
  sram power: prs_lane 18 SRAMs 22.322 mW of 20.4 mW; top 89.289 mW of 81.6 mW (estimate)

.. list-table:: SRAM power per lane at TT on the workload (mW, estimate)
   :header-rows: 1

   * - SRAM
     - budget
     - F2
     - SP1
   * - context RAM
     - 0.8
     - 1.676
     - 1.676
   * - header bank 0
     - 0.8
     - 1.422
     - 0.649
   * - header bank 1
     - 0.8
     - 1.421
     - 0.906
   * - header banks 2 and 3
     - 0.8
     - 1.431, 1.429
     - 1.172, 1.172
   * - header banks 4 to 7
     - 0.8
     - 1.424 to 1.434
     - 1.425 to 1.433
   * - field table
     - 2.0
     - 1.168
     - 1.168
   * - tree levels 1 to 4
     - 2.0
     - 1.161 to 1.164
     - 1.161 to 1.164
   * - vector banks 0 and 1
     - 0.8
     - 1.430, 1.431
     - 1.430, 1.430
   * - vector banks 2 and 3
     - 0.8
     - 1.180, 1.177
     - 1.178, 1.175
   * - lane
     - 20.4
     - 24.124
     - 22.322
   * - SRAMs over their budget
     -
     - 13 of 18
     - 12 of 18

The saving is the 9,800 header reads times 2.69 pJ over the run, 1.80 mW.
The lane's sign-off power on the workload fell from 41.08 mW to 38.95 mW.

What stays over the budget
--------------------------

The lane stays 1.9 mW (9%) over its budget, and 12 SRAMs stay over theirs.
Every access left is one that the parse uses. Within 0.8 mW, after its
0.129 mW of leakage, a small SRAM can make 3,650 accesses in the counted
run, 2.6 per packet. Header bank 0 now makes 2 per packet and is within.
The other header banks make 3 to 5, the vector banks 4 and 5 and the context
RAM 6. A 256-word SRAM can make 7.3 per packet within 2.0 mW and makes 4.
The budget splits the SRAMs by size, but the kit's views give every size the
same energy per access.

The figures are averages over a run in which the lane parses for a third of
the cycles. At line rate the same accesses come to 64.0 mW per lane on the
kit's views, three times the figure above, against the same 20.4 mW budget
(Power at line rate, below).

Checks
------

- The lane and top benches pass (``signoff run`` with ``--only
  lock,design,bench``; 15 and 16 items).
- Synthesis gives 25,986 cells and 10,791 um2, against 25,881 cells and
  10,783 um2 for commit ``974eb1e`` with the same script. The estimated
  layout slack is +2.4 ps (+3.9 ps before).
- The layout came out at 31,345 cells with no router violation. Sign-off
  slack is +54.5 ps setup at SS and +7.5 ps hold at FF. The header read
  clock gates' enables have +64.7 ps at SS, against +297 ps in run F2. Their
  clock runs about 140 ps ahead of the register that launches the group
  compare.
- A whole sign-off run of the lane on run SP1 passes 28 checks and fails
  one, the record (below). Mutants stay at 90% (27 of 30) and 95% (19 of
  20), with the same four survivors as in run F2. A mutant on the new
  enable (``s2_valid`` inverted) is caught by the windows test. The drop is
  0.57% on VDD and 0.60% on VSS (0.54% and 0.53% in run F2).
- A change that skips the last group with received bytes
  (``{group_row, b, 3'd0} + 8 < s2_bytes``) fails the bench's random test
  with 206 misses and its windows test with 234. It passes the workload
  test, whose tables use no packet byte from 56 to 63. This was run in the
  simulator outside sign-off.

Open and unchecked
------------------

- A read enable that reads more than the parse uses (``<=`` in place of
  ``<``) changes only the power. No bench can catch it, and only the SRAM
  power report would show it.
- Two more kinds of read could go, but each would change data that the
  lane gives now. At an offset that is a multiple of 8, the window's eighth
  group holds window bytes 56 to 63, which only reserved table entries use.
  Skipping it would save 1,400 reads of bank 7 (0.26 mW) and leave such
  entries a stale group. A vector bank's row read could go where neither of
  its two containers in that row is valid, but the link would then carry a
  stale row in those containers.
- The lane's sign-off on run SP1 ends in SIGNOFF FAIL, on the record check
  alone::

    FAIL  record       14 of 15 items passed, 0 s
            fail power_mw: 38.945, recorded as 41.079 (within 0.822)

  The lane's power fell by the saving above, and the recorded figure is
  still run F2's. The lane is not signed off at this commit until the
  record takes the new figure.
- The DRC deck ran on 56 of the die's 279 windows, as sign-off draws them.
- The top was not rebuilt or run on the new lane.
- The open-items row on SRAM power and the status in the README give 12 of
  18 SRAMs over their budget for run F2, where the report lists 13.

Power at line rate
------------------

Every figure above averages the workload test over its whole run, and so
does every power figure of sign-off. The run lasts 14,620 ns, about 17,550
cycles of ``clk``, and the lane parses in 5,615 of them (transition starts
in cycles 11,860 to 17,474). The 11,859 cycles before are reset, table load
over APB and configuration, and the last 77 are the drain. A workload
figure is therefore two-thirds reset and table load, and it cannot be held
against a budget that the specification sets for the parse at line rate.

The figures below come from the release 1.0 flow rebuilt at commit
``9a0cb1d``. Its lane and merge sign-off runs both end in SIGNOFF PASS, with
39.298 mW and 4.873 mW on the workload, the same as run R1. ``make
sram-power`` on the lane's run still reports 22.326 mW for the SRAMs, 12 of
18 over their own budget, and it still fails on that workload figure alone.
It now also prints the basis of its figures and the table below.

Accesses at line rate
~~~~~~~~~~~~~~~~~~~~~

Line rate is 297.6 Mpps of 64-byte frames, each parsed in four transitions,
which is 0.248 packets and 0.992 transitions a cycle at 1.2 GHz. The
accesses of a packet follow the specification's rules (Elblag-PRS
specification, Power and Header store) for the workload's packet, with
headers at offsets 0, 14, 18 and 38. The vector banks take the workload
tables' extractors, three writes a packet in banks 0 and 1 and two in
banks 2 and 3. The script derives these counts from the rules and compares
them with lane 0's accesses in the bench's workload test, which the
simulator counts beside the bench (``tests/cases/sram_accesses``). The two
agree exactly for all 18 SRAMs, and the script fails on any difference
above 0.01 a packet.

Each access costs the clock pin's rise and fall energy, 1.345 pJ each, and
each SRAM leaks 128.9 uW (``cell_leakage_power``). All four kit views
(``fakeregfile_64x64``, ``fakeregfile_32x46``, ``fakeram_256x64``,
``fakeram_256x128``) carry these values, and the script reads them from the
views' Liberty. The budget allows an energy per access of
(budget - 0.1289 mW) divided by the access rate, so a memory's views can be
held against the last column.

.. list-table:: SRAMs of one lane at line rate (estimate on the kit's views)
   :header-rows: 1

   * - SRAM
     - reads / writes a packet
     - accesses a cycle
     - power (mW)
     - budget (mW)
     - energy the budget allows (pJ)
   * - context RAM
     - 3 / 3
     - 1.488
     - 4.932
     - 0.8
     - 0.376
   * - header bank 0
     - 1 / 1
     - 0.496
     - 1.730
     - 0.8
     - 1.128
   * - header bank 1
     - 2 / 1
     - 0.744
     - 2.531
     - 0.8
     - 0.752
   * - header banks 2 and 3
     - 3 / 1
     - 0.992
     - 3.331
     - 0.8
     - 0.564
   * - header banks 4 to 7
     - 4 / 1
     - 1.240
     - 4.132
     - 0.8
     - 0.451
   * - field table
     - 4 / 0
     - 0.992
     - 3.331
     - 2.0
     - 1.572
   * - tree levels 1 to 4
     - 4 / 0
     - 0.992
     - 3.331
     - 2.0
     - 1.572
   * - vector banks 0 and 1
     - 2 / 3
     - 1.240
     - 4.132
     - 0.8
     - 0.451
   * - vector banks 2 and 3
     - 2 / 2
     - 0.992
     - 3.331
     - 0.8
     - 0.564
   * - lane
     - 77 accesses
     - 19.1
     - 63.962
     - 20.4
     -
   * - top (four lanes)
     -
     -
     - 255.848
     - 81.6
     -

Every SRAM is over its budget at line rate, the best by a factor of 1.7
(tree levels and field table) and the worst by 6.2 (context RAM). A view
must charge at most 0.376 pJ an access for the context RAM to meet its
budget, 7.2 times less than the kit's 2.69 pJ. A table bubble adds at most
one access in 256 cycles to one table bank, 0.013 mW, which the table
leaves out.

From ``make sram-power`` on the rebuilt lane::

  sram power: line rate u_context_ram.u_macro            6 a packet (6.00 in the workload), 1.488 a cycle,  4.932 mW of 0.8 mW; the budget allows 0.376 pJ an access, the view 2.690 pJ (estimate)
  sram power: line rate prs_lane 18 SRAMs 63.962 mW of 20.4 mW; top 255.848 mW of 81.6 mW (estimate)


The block at line rate
~~~~~~~~~~~~~~~~~~~~~~

The logic's power cannot be scaled from the workload figure alone, because
part of it runs in every cycle and part follows the packets. We therefore
measured each partition over the parse window. ``make
power-window-prs_lane`` (and ``-prs_merge``) runs the sign-off power check
of the level from a copy of its configuration with the activity counted
from the first transition start to one loop after the last (9,879.0 to
14,567.1 ns, 4,688 ns). Runs PW1 (lane) and PW2 (merge) are these, on the
rebuilt release's final layouts, and both end in SIGNOFF PARTIAL with the
power check passing. In that window the lanes start 5,600 transitions in
5,626 cycles, so the logic is scaled by 0.997 to line rate, and the lane's
SRAMs take their line-rate figures. The top's own cells have no such run.
Their dynamic power on the whole workload is scaled by 3.109, the ratio of
line rate's 0.248 packets a cycle to the workload's 1,400 packets in 17,551
cycles. This errs high for the top's clock tree, which runs in every cycle.

.. list-table:: Power at TT, workload and line rate (mW, estimate on the kit's SRAM views)
   :header-rows: 1

   * - level
     - workload (sign-off)
     - parse window (PW1, PW2)
     - line rate
   * - lane, SRAMs
     - 22.326
     - 64.604
     - 63.962
   * - lane, other cells
     - 16.972
     - 22.350
     - 22.273
   * - lane
     - 39.298
     - 86.953
     - 86.235
   * - merge
     - 4.873
     - 13.345
     - 13.300
   * - top's own cells
     - 1.320
     - not run
     - 4.024
   * - block (four lanes, merge, top)
     - 163.4
     -
     - 362.3

From ``make line-rate-power``::

  sram power: block at line rate: 4 x prs_lane 86.235 mW (over the window 86.953 mW: leakage 0.019, logic 22.331 x 0.9966, SRAMs 64.604, at line rate 63.962)
  sram power: block at line rate: 1 x prs_merge 13.300 mW (over the window 13.345 mW: leakage 0.015, logic 13.330 x 0.9966, SRAMs 0.000)
  sram power: block at line rate: prs_top own cells 4.024 mW (on the workload 1.320 mW: leakage 0.037, logic 1.282 x 3.109)
  sram power: block at line rate: 362.3 mW, on the workload 163.4 mW (estimate on the kit's SRAM views)

The script checks that each window run counts the parse window. Given the
lane's whole sign-off run in place of PW1, it fails::

  sram power: FAIL, prs_lane: the window run counts 14620.0 ns, the parse window lasts 4688.1 ns

The block draws 2.2 times its workload figure at line rate, and the lanes'
SRAMs are 71% of it. Over the window the lane's SRAMs draw 1.0% more than
their line-rate figure: 0.3% is the window's higher transition rate, and
the rest is the enable, address and data pins, which the line-rate figure
leaves out.

We first tried to scale the workload figures without a window run. Leakage,
the clock network and the registers' internal power were held, as if they
ran in every cycle, and the rest was scaled by 3.109. This gave 84.9 mW for
the lane and 9.0 mW for the merge. The lane is close, but the merge draws
13.3 mW over the window. Its clock network rises from 1.03 to 2.38 mW and
its registers' internal power from 1.89 to 4.96 mW, because its link buffer
entries are clock gated and load only when a vector arrives. The method was
dropped for the window runs.

.. list-table:: Lane and merge by kind of cell, workload and parse window (mW)
   :header-rows: 1

   * - cells
     - lane, workload
     - lane, window
     - merge, workload
     - merge, window
   * - clock network (tree cells and clock gates)
     - 4.639
     - 4.944
     - 1.034
     - 2.378
   * - registers
     - 10.801
     - 12.668
     - 2.110
     - 5.643
   * - combinational
     - 1.534
     - 4.738
     - 1.729
     - 5.325
   * - SRAMs
     - 22.326
     - 64.604
     - 0
     - 0

Open and unchecked at line rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every figure rests on the kit's placeholder SRAM views, and the block
  figure on the window of one test, with one packet shape and the
  workload's tables. Packets of other shapes change the header reads and
  the vector writes, and are not estimated.
- The top's own cells were not measured over the window. Their 4.0 mW is
  scaled from the workload and errs high.
- The activity of the window runs comes from a simulation without cell
  delays, so glitch power is left out, as in sign-off.
- PW1 and PW2 first ran from a hand-made copy of each configuration with
  the window's end rounded to 14,567.1 ns. ``make power-window-prs_lane``
  and ``make power-window-prs_merge`` then gave 86.953 mW and 13.345 mW
  again with the end at 14,567.091 ns. The figures above are these.
- The SRAM power check's verdict is unchanged. It judges the workload
  figures and still fails on 12 of 18 SRAMs.
