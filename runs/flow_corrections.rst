Flow corrections (run FC1)
==========================

Release 1.1 corrects three parts of the flow: the global-route report, the
placement of ECO cells, and the stage stamps. No RTL, testbench or function
changes. Run FC1 checked them on the lane only, on a copy of the release 1.0
base lane (``make final-prs_lane`` of commit ``9a0cb1d``), at 4 threads. The
report script is at commit ``02a898c``, the ECO placement at ``939750d`` and
the stamps at ``b1ed279``.

Global-route report
-------------------

The report script summed the congestion report of the stage's last
incremental route and took a missing file for zero overflow. The router
writes a route's report from the congestion markers that the route stores in
the database. A route that ends without overflow stores none, so it writes
no report where no earlier route left markers (the top in run R1), and
otherwise writes the earlier route's markers into its own report. The file
is therefore no count in either case (the tools' notes hold the log lines).

The script now reads the count from the router's gcell grid in the stage's
own session: usage over capacity, summed over every gcell of every routing
layer. It fails when the session holds no global route, when the database
has no gcell grid, or when a value cannot be read as a number. On the lane
the grid gave the router's own figures: 134 tracks after the first route and
80 after the last incremental route, as the router's messages say.

We ran the script alone on two stage databases of the lane, in a flow
variant without reports, through a session that loads the database and
sources the script. On the clock-tree database, which holds no route, it
fails::

  Error: grt_check.tcl, 3 grt report: FAIL, no global route in this session, so no overflow to count
  make: *** [/opt/orfs/flow/Makefile:839: run] Error 1

.. list-table:: Overflow counted by the report script, lane
   :header-rows: 1

   * - database
     - congestion report
     - release 1.0 script
     - new script
   * - 4_cts, no route
     - none
     - 0
     - fails
   * - 5_1_grt, loaded alone
     - none
     - 0
     - 80
   * - global-route stage (``make grt-prs_lane``)
     - 80
     - 80
     - 80 (M2 3, M3 1, M4 12, M5 1, M6 63)

``make grt-prs_lane NUM_CORES=4`` ran the global-route stage alone and gave a
DEF equal to the base's. The routed databases keep their routes, so the
second line counts the route that wrote that database.

ECO placement
-------------

The search for the nearest filler gap that is wide enough, the swap of the
filler for the new cell and the legalization with every other cell locked
were written twice, in the top's hold ECO and in the lane's ECO. They are now
the procedure ``place_in_filler_gaps`` in ``flow/filler_gaps.tcl``, which both
scripts source. Each caller gives its cells with an anchor cell: the load for
a delay cell or a gate, the compare's register for the lane's buffer. The
lane's ECO now also puts a cell into its anchor's placement group and keeps
it out of other groups' regions, as the hold ECO did. The lane has no
regions, so this changes nothing there.

.. list-table:: ECO results, earlier script against the shared procedure
   :header-rows: 1

   * - stage, database
     - cells added
     - cells moved
     - router violations
     - DEF
   * - lane ECO (``make eco-prs_lane-route``), base lane
     - 6 and 6
     - 0 and 0
     - 0 and 0
     - equal
   * - hold ECO, routed lane, 20 ps margin
     - 657 and 657
     - 0 and 0
     - 0 and 0
     - equal

The lane ECO added plus moved 6 cells, against at most 150. Its six cells
stood 0.2 to 0.5 um from their anchors, at the same places as before, and the
same 11 nets were rerouted. The hold ECO normally runs at the top only, with
a 10 ps margin. It was run on the lane's routed database with 20 ps, so that
it had endpoints to repair (none are under 10 ps on the lane).

Stage stamps
------------

Every stage stamp held every file of its level's flow folder, so a new hook
read by one step made every stage of the level look changed. A stamp now
names what its own step reads: the level's configuration and the common
includes, the flow scripts and level hooks that the step sources, the
database and SDC that it loads, and the options given on the command line.
The hooks are mapped by the flow variable that names them in the level's
configuration.

.. list-table:: Level hooks by stage
   :header-rows: 1

   * - stage
     - variable
     - hooks
   * - floorplan
     - ``MACRO_PLACEMENT_TCL``, ``IO_CONSTRAINTS``, ``PDN_TCL``, ``FASTROUTE_TCL``
     - ``macros.tcl`` (lane, top), ``pins.tcl``, ``pdn.tcl`` (top),
       ``fastroute.tcl`` (top)
   * - global placement
     - ``PRE_GLOBAL_PLACE_TCL``
     - ``crossbar_padding.tcl`` (merge, only when the padding is set)
   * - final
     - ``PRE_FINAL_REPORT_TCL``
     - ``final_rc.tcl`` (top)

The floorplan step sources ``FASTROUTE_TCL``, and the global route does not
read it again: it takes the layer adjustments from the database. So
``fastroute.tcl`` is stamped at the floorplan, and the change reaches the
global route through the databases. That is also why a stamp holds the
database that its step loads, and not only the earlier stage's DEF, which
shows no adjustment. Databases of the same run repeat byte for byte (the
rebuilt lane's were equal to the base's at every stage), so a stage that
reruns without changing its database leaves the later stages alone. A
script in a level's folder that no hook list names fails every stage stamp
of that level::

  stamps: flow/prs_lane/extra_hook.tcl in no hook list of the Makefile

The table below was made in a scratch copy of each commit, with placeholder
stage outputs, every stamp refreshed while ``make -o`` held the outputs, one
file changed at a time. It lists the stamps that change at once. A stage
that then writes another database (before: another DEF) also reruns the
stages after it.

.. list-table:: Stamps changed by a change to one file
   :header-rows: 1

   * - file changed
     - release 1.0
     - now
   * - lane ``macros.tcl`` or ``pins.tcl``
     - every lane stage, both lane views
     - lane floorplan
   * - merge ``pins.tcl``
     - every merge stage, both merge views
     - merge floorplan
   * - merge ``crossbar_padding.tcl``, padding off
     - every merge stage, both merge views
     - none
   * - ``MERGE_CROSSBAR_PADDING=2``
     - merge global placement
     - merge global placement
   * - top ``macros.tcl``, ``pins.tcl``, ``pdn.tcl`` or ``fastroute.tcl``
     - every stage of both top stems
     - floorplan of both top stems
   * - top ``final_rc.tcl``
     - every stage of both top stems
     - final of both top stems
   * - a level's ``config.mk``
     - every stage of the level
     - every stage of the level
   * - ``flow/grt_report.tcl``
     - global route of every stem
     - global route of every stem
   * - ``flow/hold_eco.tcl``, ``flow/filler_gaps.tcl``
     - the top's hold ECO
     - the top's hold ECO
   * - ``flow/partition_pdn.tcl``
     - floorplan of every stem
     - lane and merge floorplan
   * - ``tools/pnr_settings.tcl``
     - none
     - floorplan of every stem
   * - ``tools/pnr_procs.tcl``
     - none
     - clock tree, global route and final of every stem
   * - a new script in ``flow/prs_lane/``
     - every lane stage, both lane views
     - every lane stamp fails

On the copied lane, the commit's Makefile first reran every stage from the
floorplan on, since every stamp's list changed. The rebuilt DEFs and
databases were equal to the base's. A second ``make final-prs_lane`` ran
nothing. With a comment added to ``flow/grt_report.tcl``, only the global
route ran again, and with one added to ``flow/prs_lane/pins.tcl`` only the
floorplan, because neither changed a database.

A line added after the scan swap, which sets the M6 layer adjustment to 30%,
left the floorplan DEF unchanged but changed its database, and every later
stage ran again. The global route read the new adjustment and ended with an
overflow of 111 against 80. With the line taken out, the lane was rebuilt
once more, and every DEF and database was again equal to the base's. Under
release 1.0 the global-placement stamp held the floorplan DEF and no
database, so such a change stopped at the floorplan.

What was not run
----------------

- No routed top was ready in time, so the top's global route with the new
  report, its hold ECO with the shared procedure and its stamps on real
  stage outputs were not run. The merge was not built either.
- The group and region branch of ``place_in_filler_gaps`` ran on no design
  with regions. It is the hold ECO's code moved unchanged, with a guard added
  for a group without a region.
- The stamp table comes from placeholder outputs. Only the lane's stamps
  were seen on a real build.
- ``make ci`` was not run. ``scripts/ci.sh`` is unchanged, and its make
  targets were only expanded (``make -n ci-flow ci-early``).
- A build made with the release 1.0 Makefile reruns every stage from the
  floorplan on once, at every level, because every stage stamp's list
  changed. Synthesis stamps did not change.
- The pictures' script and the sign-off helper that the stage reports source
  are in no stamp, as before.
- Sign-off was not run.
