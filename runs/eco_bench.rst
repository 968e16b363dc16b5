ECO bench: length check and deepest backlog first
=================================================

The ECO revision (specification, Lane, ECO revision: length check, and
Merge, ECO revision: deepest backlog first) now has a reference model and
bench cases of its own. Both stand as patches to the base bench, so the base
bench in tb/ is unchanged and still passes on the base RTL. The figures
below come from the commit that adds this record, and from the simulator
outside sign-off where so marked.

Revision switch and patches
---------------------------

The model reads the define ``PRS_ECO``. Without it the patched model is the
base's. With it the length check ends a parse with ``TRUNC`` at the head of
the priority, and the arbiter model takes the deepest backlog first with
round robin among ties.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - eco/prs_lane/testbench.patch
     - the length check in the model, the model's own length cases, the
       length graph and a step ``test_length_check`` in the run ``ends``
   * - eco/prs_merge/testbench.patch
     - the arbiter in the model and a step ``test_backlog_order`` in the run
       ``credits``
   * - eco/prs_lane/prs_lane_eco.json
     - the lane's design file on the patched copy, with ``PRS_ECO`` in the
       bench's defines
   * - eco/prs_merge/prs_merge_eco.json
     - ``PRS_ECO`` added to the bench's defines

signoff/prs_lane_eco.toml now names eco/prs_lane/prs_lane_eco.json as its
design, in place of build/eco/prs_lane/design.json, which the make rule
still writes but no configuration reads. Both patches touch tb/ alone and
sort after their own RTL patch. Each applies to the base bench alone or
after the other, with line offsets only, and both orders give the same
files. Because of the offsets, ``patch`` leaves ``.orig`` copies of
prs_model_pkg.sv and prs_tb.sv in build/eco/src/tb. No bench reads them.

The bench keeps its twelve runs. The new cases are steps added to the runs
``ends`` and ``credits``, so no ``extra_bench`` was needed.

Lane cases
----------

The model's self-test, run at the start of every run, gained ten cases with
metadata and containers worked out by hand from the specification's table
of length check cases. They cover 128 bytes with ``o2`` at 128 (``OFFSET``,
no overrun), one byte fewer (``TRUNC``), ``o2`` at and one past the received
count, ``TRUNC`` with ``DONE`` and ``LIMIT`` and with all three, a field of
zero past the received bytes, and a field in window byte 55 as the last
received byte and one byte past it. Six base cases whose parse now
truncates expect status 4 under the switch.

The step in ``ends`` programs two tenants on a one-state graph. Tenant 9
takes its length from window byte 0, tenant 10 from byte 55 plus 8. The lane
limits are 6, 3, 2 and 1. For each case of the length rule and each set of
end conditions {``DONE``, ``OFFSET``, ``LIMIT``} met in the same
transition, the bench builds packets aimed at it until the model confirms
one, and then sends them all. The nine cases are: ``o2`` below ``B``, at
``B``, at ``B + 1``, further past, a zero field past and not past ``B``, a
field in packet byte ``B - 1``, a field in window byte 55 below ``B``, and a
field at or past ``B``. Of the 72 pairs, the four with ``o2`` below ``B``
and ``OFFSET`` cannot occur. The rest must each be met by a checked packet.

::

  length check: 50 packets planned in 175 tries
  length check: 68 of 68 cases and end conditions met in the packets checked
  length check: 128 bytes with o2 at 128 in 7 transitions

Merge cases
-----------

The bench cannot see the backlog registers, so the step in ``credits``
makes them known. After a core reset the credit register is written to 0,
so the merge holds every vector. Each port gets a known number of
four-header packets, and after 400 quiet cycles each lane holds three
vectors in the merge and the rest as its backlog. One credit is then given
every 40 cycles, each grant is read from ``vec_meta``, and the model's
arbiter must name the same lane. The bench follows the pointer from its
reset value and the backlogs from the grants.

.. list-table::
   :header-rows: 1

   * - round
     - packets per port
     - what it shows
   * - all equal
     - 5, 5, 5, 5
     - lanes 0, 1, 2, 3 from the pointer's reset value, also checked
       without the model
   * - strict order
     - 4, 7, 5, 9, then 7 more to port 0 after three grants
     - strict backlog order, and a pick after credits were withheld that
       takes the backlogs of its own cycle
   * - each pair tied
     - 6 for the pair, 4 for the others, six rounds
     - alternation between two lanes tied at the largest backlog
   * - shallowest
     - 12, 3, 10, 7
     - lane 1 reports 0 and waits, and lanes 0 and 2 are held at 7

::

  backlog order: 204 grants checked, 86 with a shallower lane passed over, 91 with all four tied, 6 of 6 pairs tied

The workload run gives 299.5 Mpps on the slowest port of the ECO revision
(ports at 299.52, 299.92, 300.12 and 299.52 Mpps), against 297.6 Mpps.

Results
-------

Every combination below ran all twelve runs in the simulator (outside
sign-off).

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - ``PRS_ECO``
     - result
   * - both ECOs
     - both patches
     - set
     - 12 of 12 pass
   * - lane ECO alone
     - lane patch alone
     - set
     - 12 of 12 pass
   * - merge ECO alone
     - merge patch alone
     - set
     - 12 of 12 pass
   * - base
     - both patches
     - not set
     - 12 of 12 pass
   * - base
     - both patches
     - set
     - 10 of 12 fail (``workload`` and ``registers`` pass)

Sign-off, each with its output in build/:

.. list-table::
   :header-rows: 1

   * - configuration and groups
     - verdict
     - figures
   * - prs_lane_eco, ``--only bench,coverage,mutants``
     - SIGNOFF PARTIAL, all three pass
     - bench 15 of 15 items, lines and branches 100%, mutants 28 of 30
       (93.3%) and 19 of 20 in control (95%), 299.5 Mpps
   * - prs_merge_eco, ``--only bench,coverage,mutants``
     - SIGNOFF PARTIAL, all three pass
     - bench 15 of 15 items, lines and branches 100%, mutants 28 of 30
       (93.3%) and 20 of 20 in control (100%), 299.5 Mpps
   * - prs_lane_eco and prs_merge_eco, ``--only design``
     - SIGNOFF PARTIAL, pass
     - 14 of 14 items each, twelve runs and the bench rules
   * - prs_top, ``--only lock,design,bench`` on the base
     - SIGNOFF PARTIAL, all three pass
     - bench 16 of 16 items, 300.1 Mpps

The first sign-off run of the lane failed to build the bench. Verilator
does not take a comparison of a queue slice with an assignment pattern
(``order_lanes[0:3] != '{0, 1, 2, 3}``) in the merge step, which the
simulator had accepted. The merge patch now compares the four entries one
by one, and the runs above are on that patch.

Both configurations run the whole ``prs_top`` bench on the patched copy,
which holds both ECOs, so the ECO revision as a whole is simulated by each.
A top-level ECO configuration is not needed for the bench. It would be
needed for the top's own coverage, mutants and layout checks on the ECO
revision, and none was written.

Each new check failing once
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - outcome
   * - model against the lane (length step)
     - base RTL with ``PRS_ECO``
     - 34 of the step's 51 packets mismatch, and 283 vectors in the run
   * - grant order against the model
     - base RTL with ``PRS_ECO``
     - the first strict order grant goes to lane 0, expected lane 3
   * - self-test length cases
     - model with ``DONE`` ahead of ``TRUNC``
     - five cases miss, among them ``truncation, done and limit``
   * - every case and set of end conditions met
     - one planning try per pair
     - 19 of 68 met, run fails
   * - first grants 0, 1, 2, 3
     - arbiter pointer reset to lane 1
     - lanes 2, 3, 0, 1
   * - every pair tied
     - pairs with adjacent lanes left out
     - lanes 0 and 1, and 1 and 2, never tied, run fails

The random draws of sign-off's mutants fell on no line that the ECOs
changed. Four mutants were made by hand on the patched RTL and run in the
simulator: the truncation left out of the parse end, ``DONE`` ahead of
``TRUNC``, the backlog compare as greater or equal, and the compare
counting lanes without a request. The first two fail the run ``ends``, the
last two the run ``credits``. The last two stall the arbiter and are caught
by the base's credit checks, not by the grant order step.

Open and unchecked
------------------

- The case of a deep backlog behind an empty buffer is not reached. A lane
  with a backlog always holds three vectors in the merge once it has
  settled, and the bench cannot drive a link on its own.
- The grant order is checked only in settled states, one credit at a time.
  That a pick in cycle ``n`` compares the backlogs of cycle ``n - 1`` is
  not checked, and neither is the order under a burst of credits except
  where every lane reports 7 (the base's rotation check in ``credits``).
- The arbiter keeps no age, so a lane can starve. The bench sets no bound
  on a lane's wait, as the specification sets none.
- The survivors are those of the base. Lane: header bank 7's write enable
  stuck at 1, window bit 511 inverted, and ``cmd_target`` loading every
  cycle. Merge: an entry clock gate on the inverted clock, and bit 9 of the
  crossbar select's index inverted. The second pass record gives why no run
  tells them from the design.
- Gate-level simulation of the ECO netlists was not run, and no whole
  sign-off run of either ECO configuration was made.
- The planned packets depend on the seed. A seed that fails to plan a pair
  within 400 tries fails the run rather than passing with a gap.
