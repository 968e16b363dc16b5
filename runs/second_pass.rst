Second full pass
================

Run F2 (commits ``b7f4dcc`` to ``31934d5``, ``make final`` and ``make
signoff-<level>``) rebuilt every level from synthesis after the fixes below,
and ran the whole sign-off at each level.

Stale stages in run F1
----------------------

The flow's make was called with several of its steps as goals at once, and
under ``make -j`` it ran them side by side. The fill step then read the
routed database of the run before, so the final layouts stayed those of an
earlier run whatever changed ahead of routing. In the merge, the final
netlist still had the AND gate in place of the ``vec_credit`` port buffer
after the buffer had been restored (``remap5427`` in the fill step's output,
``rebuffer5102`` in the router's). The flow's make now runs one step at a
time inside each level's job. The F1 sign-off figures are those of the
layouts that were signed off; some of them were older than their commit.

Scan enable
-----------

Run F1 failed the slew limit on the scan enable's buffer trees::

  electrical | slew/func/SS | 18 pins over; worst rebuffer3376/A 0.3543 ns (at most 0.32)
  top: load_slew3659/A 0.3866 ns, SE pins of the lane buses 0.379 ns

The flow held ``scan_en`` at 0 by case analysis, so repair never saw the
net. The constraints without ``SDC_MODE`` are now the flow's: the scan
enable is free, with a budget of 400 ps after the mean clock arrival in the
partitions and of the mean arrival itself in the top. The shift paths then
get hold repair in the flow too: the top's 1,000 hold buffers on scan inputs
come from it. Repairs aim 20% inside the slew and capacitance limits. Every
data input that reaches no buffer after global placement gets one, and port
buffers are kept from repair.

Top supply grid
---------------

The drop analysis takes each lane's 41 mW in at the centre line of the
lane's M6 supply straps (x = 161.46 um in the top). In run F1 the current
crowded through the M6 segments next to that line and through the few M7
and M8 straps near it (VDD 3.81%, VSS 5.27%). We ran the same solver on the
F1 floorplan with only the partitions' currents, which reproduced 3.81%,
and tried the grid changes one at a time:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - F1 (M8 1.6 um at 20 um, M9 at 25 um)
     - 3.81%
     - 5.27%
   * - M8 2.0 um at 8 um
     - 2.36%
     - 2.51%
   * - M8 2.0 um at 6 um, M9 pairs at 12.5 um
     - 1.85%
     - 1.97%
   * - and M7 straps within 0.7 um of the lanes' centre line, VSS bumps near it
     - 1.15%
     - 1.67%
   * - M7 at the band pitch throughout (F2), VSS bumps near the line
     - 2.00%
     - 1.50%

With the solver's M6 resistance set near zero the drop fell to 0.5%, so the
M6 segments that carry each lane's current to its centre line are most of
it. The denser M7 set over that line took the M7 tracks on which the table
buses of lanes 0 and 1 climb over lane 1 to their pins: the top's global
route overflowed there (386 and 438 in two runs) and detailed routing ended
with 198 and 453 violations. Run F2 keeps M7 at the band pitch, with M8 and
M9 dense and the bump plan of the integration notes.

Reset synchronizers
-------------------

The top's crossing check found the raw ``rst_n`` at the partitions' reset
registers in the functional mode::

  fail reset/presetn: rst_n to lane_rst_n_q[0]: stage 1 of 2 (lane_rst_n_q[0])
        must feed one flip-flop of its own clock and nothing else

Synthesis had mapped the test-mode bypass to an OA222 with the consensus term
(``synced | rst_n``), which ``test_mode = 0`` masks logically but not by case
analysis. The select is now an inverter and an AO22 of the kit, kept from
repair, and the check passes. In mode shift, the test-mode bypass gives the
resets to every register, and the reset wires' bound of one core cycle
failed by 34 ps (``rst_n`` to ``u_apb.apb_pslverr``); the bound there is
one shift cycle.

Test ports in the flow
----------------------

With the scan enable free, the top's flow at first timed it into the APB
registers through the one-core-cycle crossing bound, from the core clock's
mean arrival: setup repair added 1,250 cells at the clock tree step for a
die-wide tree that had 430 ps. The flow now leaves those paths to slew
repair. The first whole top run then failed the slew limit on the test-mode
net (396 ps at the reset bypass cells), which the flow still held at 0; it
is free in the flow too.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - lane
     - merge
     - top
   * - verdict
     - PASS
     - PASS
     - OPEN (drop only)
   * - setup / hold slack (SS / FF)
     - +46.4 / +7.5 ps
     - +33.4 / +5.1 ps
     - +148.6 / +4.7 ps
   * - clock latency / skew at SS
     - 290 / 17 ps
     - 277 / 16 ps
     - 410 / 40 ps
   * - static drop
     - 0.54%
     - 0.14%
     - VDD 2.00% (limit 1.5%), VSS 1.50%
   * - power at TT on the workload
     - 41.1 mW (SRAMs 24.1 mW)
     - 4.95 mW
     - 170.3 mW (partitions 169.3 mW)
   * - placed cells, cell area
     - 31,259, 4,806 um2
     - 39,728, 6,996 um2
     - 11,254, 1,807 um2
   * - global-route overflow, router violations
     - 86, 0
     - 12, 0
     - 31, 0
   * - DRC, LVS
     - pass
     - pass
     - pass
   * - coverage (lines / branches), mutants
     - 100 / 100%, 90%
     - 100 / 100%, 93%
     - 100 / 100%, 93%

Excerpts of the three reports are in F2/. The top's drop is VDD's, at the
centre of lane 0, where the analysis takes in that lane's current::

  fail drop/VDD: 1.9991 % (at most 1.5), 14 mV at u_lane0 (161.46, 416.877)

Own checks on the routed levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make flat-timing``)
     - func: setup +42.3 ps at SS, hold +4.7 ps at FF; shift: setup
       +497.9 ps, hold +4.7 ps; no endpoint fails
   * - scan shift (``make scan-sim``)
     - every chain of every level shifts in order
   * - unknown outputs after reset (``make xcheck``)
     - 11,911 edges judged, none with an unknown control output
   * - clock report (``make clock-report``)
     - fails: at SS the top's own flops arrive at 410 ps, the lanes' at 458
       to 468 ps and the merge's at 483 ps, a span of 73 ps against our
       50 ps (52 ps at FF)
   * - SRAM power (``make sram-power``)
     - fails on the kit models: 24.1 mW per lane against 20.4 mW; 12 of 18
       SRAMs over their budget (estimate)

The partitions' timing views give their clocks 190 to 236 ps of insertion
at SS, while the lane's own run measures 290 ps, so the top leads the
partitions' clock pins by too little. Flat timing meets in both modes with
this tree; the span stays open.

Mutation survivors
------------------

The bench gained two checks for survivors (in the runs ``credits`` and
``ends``): grants go round the lanes while every lane holds eight or more
vectors, and four equal ports deliver equal vector counts after a core
reset. The first kills the merge's arbiter mutant (``pick != 0`` stuck at 1
in ``last_q``). The other survivors were traced by hand on mutated copies of
the RTL:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no bench run tells it from the design
   * - lane: ``cmd_target`` loads every cycle
     - the command bus changes only at the edge where its valid rises, and
       the target is read only while a bubble is in flight
   * - lane: header bank 7 write enable stuck at 1
     - the bank's write clock is gated by the same enable, so it pulses only
       when the enable was 1; it differs only with ``scan_en`` at 1
   * - lane: window bit 511 inverted
     - only a field past window byte 55 reads that byte, whose content the
       specification leaves open
   * - lane: backlog saturation bit 5 stuck at 0
     - shows only with 32 vectors waiting, after the sticky maximum in
       MERGE_CTRL 1 already reads 7
   * - merge: an entry's clock gate on the inverted clock
     - the entry is written half a cycle early, and with three credits it is
       never read at the edge it is written
   * - merge: bit 9 of the crossbar select's index inverted
     - Verilator wraps the index out of range; the simulator gives unknown
       bits there and the workload run fails
   * - top: ``pick_ctx[0]`` stuck at 1 against the constant 16
     - for an even constant c, ``c > (p | 1)`` equals ``c > p``
   * - top: ``req_seen_q`` inverted
     - not killed: the command is taken one clock later, and the
       specification sets no latency for it
   * - top: field table and tree bank read enables stuck at 1
     - extra reads, which every reader registers only after its own read

Not run
-------

The partitions' and the top's gate-level runs passed on the bench before the
two new checks; they were not repeated on it. The bench's reference model
reported a false miss in a draft of the new ``ends`` phase: a limit write
that lowers the limit, with a packet's last beat within about two cycles
after it, is reported as a read of a table entry the bench never wrote. The
phase reaches its limit through a core reset instead, and the model's fault
is listed in signoff/pending.
