First placement of every level
==============================

Run P1 (commit ``7b0c151``, ``make flow``) took every level through
synthesis, floorplan, scan swap, global placement with scan stitching, and
detailed placement with setup repair, in 2 min 26 s on six threads.

Top placement
-------------

The first top placement missed the clock by 624 ps on its own paths. The
paths ran from the top's port buffers to the partitions' pins, and the
picture showed the port and repeater buffers far from their pins, moved
between channels by the timing-driven placer. Three changes fixed it:

- facing pins of the top and its partitions are placed in the same order at
  the same positions, so a bus crosses a channel straight;
- timing-driven global placement is off at the top, where nearly all cells
  are retiming registers and buffers between fixed pins;
- each port buffer is moved next to its pin after placement.

.. list-table::
   :header-rows: 1

   * - top
     - setup WNS (ps)
   * - before
     - -624
   * - after (P1)
     - +75.2

Results
-------

Setup slack is positive at every level (lane +85.3 ps, merge +80.7 ps, top
+75.2 ps). The worst paths are the lane's offset to length-byte select, the
merge's link credit output, and the top's merge-to-vector output.

Hold at the fast corner is -4.8 ps on the lane before any hold repair, which
comes with the clock tree.

The floorplan check (``make check-floorplan``) passes on every level:
utilization 46.0% (lane) and 50.0% (merge), top outline 1.500, reserved M7
share 33.4%, SLVT 2.3%, 0.0% and 1.0%, and four chains per partition and
five at the top.

Not run: the clock tree, routing, and every check after placement.
