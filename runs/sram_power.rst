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
the cycles. At one transition per cycle the same accesses come to about
65 mW per lane on the kit's views, three times the figure above, against
the same 20.4 mW budget.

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
