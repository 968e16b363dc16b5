View accuracy
=============

Release 1.0 left two differences between the views and the timing they stand
for. Flat timing read +1.9 ps of hold at FF on a path from lane 1 to the top,
and the top's sign-off on the lane's view read +7.8 ps. The top's own
hand-off view lost 5.0 to 5.5 ps of setup at SS on 78 outputs, and its arc
from the clock pin to ``vec_data[409]`` was 8.3 ps longer than sign-off's
path from the pin. Run VA1 traced both.

Run VA1 read a rebuild of the release 1.0 flow (commit ``9a0cb1d``): every
level to GDS and the whole sign-off of every level, all three SIGNOFF PASS
with run R1's figures (lane +35.0 / +12.3 ps, merge +30.3 / +3.0 ps, top
+33.0 / +7.8 ps). Its layouts, sign-off runs and partition views were copied
into the run's own build, and nothing was rebuilt. The project's sessions ran
at commit ``7e862b4`` with at most 4 threads.

Lane to top: the flat model was wrong
-------------------------------------

The two figures were not of one path. The top's sign-off has its worst hold
on the top's own scan link (``g_lane_bus[3].u_command.first_q[71]`` to
``second_q[64]``), and on the named path, lane 1's ``tbl_rdata[82]`` into
``g_lane_bus[1].u_answer.first_q[82]``, it reads +41.9 ps. Flat timing was
39.8 ps short there, and the cause was in the flat session, not in the view.

Flat timing read each partition's SPEF with ``-path`` and the top's last. A
net across a partition's edge is annotated in two pieces, and the timer joins
them only when the top's piece is there first. Read the other way round,
6,468 drivers were annotated in part, and the timer then drops the whole
wire: every net between the partitions and the top, the clock into each
partition among them, was timed on its pin loads alone. On the traced path
the lane's output buffer saw 0.54 fF in place of 19.32 fF, and the 18.8 ps
wire to the answer register was missing::

  before  0.54   4.93   13.36  372.89 v u_lane1/output1698/Y (BUFx2_ASAP7_75t_R)
                 4.93    0.00  372.89 v g_lane_bus[1].u_answer.first_q[82]$_DFF_P_/D
  after  19.32  59.76   24.97  385.02 v u_lane1/output1698/Y (BUFx2_ASAP7_75t_R)
                81.64   18.76  403.78 v g_lane_bus[1].u_answer.first_q[82]$_DFF_P_/D

Flat timing and the clock report now read the top's SPEF first, and fail when
any driver is annotated in part. With the old order restored by hand the
session was refused::

  flat timing func FF: FAIL, 6468 drivers are annotated only in part, the first _09175_/Y, whose wire does not reach u_merge/input83/A

.. list-table:: The traced path at FF, mode func (ps)
   :header-rows: 1

   * - term
     - flat, before
     - flat, after
     - top on the lane's view
   * - clock at lane 1's clock pin (early)
     - 126.2
     - 126.7
     - 126.6
   * - clock at ``u_table.tbl_rdata[82]`` (early)
     - 312.9
     - 313.4
     - in the view
   * - lane pin to the answer register's D
     - 246.7
     - 277.1
     - 277.5 (view arc 261.2, wire 16.4)
   * - data slew at D
     - 4.9
     - 81.6
     - 79.3
   * - capture clock (late), CRPR
     - 369.4, -10.7
     - 369.4, -10.7
     - 369.4, -10.7
   * - library hold time
     - +4.3
     - -4.7
     - -4.5
   * - slack
     - +1.9
     - +41.8
     - +41.9

The 39.8 ps are 0.5 ps of clock wire into the lane, 30.4 ps of data wire and
driver load, and 8.9 ps of hold time that falls with the slower data slew.
The view and the corrected flat timing differ by 0.1 ps. The other candidates
were measured and hold no part of the gap: the view's early arc is the
lane's own minimum arrival without derates (265.1 ps in the view against
265.3 ps in the lane alone at the same slew and load), the top derates it by
0.95 as flat timing derates the lane's cells, the arc has a clock slew axis
that follows the lane (4.7 ps from 0 to 20 ps in both), and the common path
and its pessimism removal end at the same buffer in both sessions.

.. list-table:: Flat timing before and after (``make flat-timing``)
   :header-rows: 1

   * - figure
     - before (R1)
     - after (VA1)
   * - func setup at SS
     - +33.0 ps
     - +33.0 ps
   * - func hold at FF
     - +1.9 ps (lane 1 to the top)
     - +3.0 ps (inside the merge, its own sign-off figure)
   * - shift setup / hold
     - +606.3 / +1.9 ps
     - +606.3 / +3.0 ps
   * - partition latency span at SS / FF (``make clock-report``)
     - 26.8 / 29.8 ps
     - 27.0 / 30.0 ps

The partitions' mean latencies in the clock report rose by 0.5 to 1.1 ps,
the delay of the clock wire into each partition.

The partition views at the top
------------------------------

``make views-top-compare`` now times the top on the partitions' views, as its
sign-off does, and all levels flat, and compares the worst slack through
every partition pin (7,575 pins): hold at FF and setup at SS. Off the port
paths the views are at most 2.7 ps optimistic on hold (the lanes' link
outputs, ``link_vector[322]``) and 0.1 ps on setup. On the pins of paths to
the top's ports both sessions differ by up to 8.8 ps either way, because the
port budgets count from the mean clock arrival, which the flat session takes
over the partitions' flops (341.6 ps at FF) and the top's sign-off over the
top's flops and the partitions' clock pins (331.1 ps). Those pins are listed
and not judged. The lane's placement views were refused (1,722 ps optimistic,
``make views-top-compare-selftest``).

The top's view and its clock pin
--------------------------------

The hand-off check of the base (``make handoff handoff-check REVISION=base``)
gave run HO2's figures again: at SS, 78 outputs 5.0 to 5.5 ps short of
sign-off in setup, and ``apb_paddr[2]`` 19.2 ps pessimistic in hold. On
``vec_data[409]`` the view session reads 146.8 ps and sign-off 151.5 ps::

  view      23.30   23.30 ^ clk (in)
           858.53  881.82 ^ u_view/vec_data[409] (prs_top)
  sign-off  26.97   26.97 ^ clk (in)
            40.96   67.93 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
             3.60  877.23 ^ vec_data[409] (out)

The view is written from a session without input drivers, since the timing
model would fold a driving cell into every arc, so its arcs from ``clk`` are
timed from an ideal ramp at the port. The timer then adds the whole delay of
the 11 fF clock input wire (5.3 ps to the root buffer) and adds the wire's
16.1 ps of slew degradation to the ramp. Sign-off drives the same wire from
a ``BUFx4``: its delay calculator takes the wire into the driver's delay
(27.0 ps, against 23.3 ps into the view's lumped pin), reports no wire delay
and degrades the slew by 3.3 ps. The same netlist, timed by OpenSTA from an
ideal ramp of the view session's 50.6 ps slew, gives 857.9 ps, within 0.7 ps
of the view.

.. list-table:: ``vec_data[409]`` at SS, setup, view minus sign-off (ps)
   :header-rows: 1

   * - term
     - difference
   * - clock input wire, in the view's arc and not in sign-off's path
     - +5.3
   * - root buffer, 66.6 ps input slew in the view against 56.5 ps
     - +2.2
   * - rest of the path
     - +0.1
   * - view table against the timer at the same slew
     - +0.7
   * - arc from the clock pin, sum
     - +8.3
   * - ``BUFx4`` into the lumped pin against the routed clock net
     - -3.7
   * - reference register's arrival
     - -0.2
   * - setup slack
     - -4.7

The clock tree path scaling of the view script plays no part: it changes only
the clock tree path tables, not the arcs. For the top's ``clk`` it scales by
0.978 and 1.024, not 0.95 and 1.05, because the top's tree paths run into
the partitions' clock tree paths, which carry their derates already.

Nothing was changed in the view for this. The difference lies in how the
two timers treat a driven wire, and a view tuned to sign-off's ``BUFx4``
would be wrong for the chip's own clock driver. Its effect is that the view
clocks the block about 4.6 ps late at SS against sign-off: outputs' setup is
pessimistic by that much and their hold optimistic, and inputs' setup
optimistic and their hold pessimistic. The largest optimism measured in the
check is 3.0 ps of output hold (``vec_meta[8]``) and 3.0 ps of input setup
(``port1_data[88]``) at SS, and 2.4 ps of output hold at FF
(``vec_meta[19]``). These bounds are in the integration notes. The check
still fails at every corner, as in HO2, and stays a listed miss.

What was not run
----------------

- The ECO revision was not collected or checked, and the views of the
  partitions were not written again: no view changed, so the top need not be
  made again on them.
- ``make views-compare`` (partition views against the partitions alone) was
  not run, since neither view script nor partition changed.
- The whole flat and clock checks ran on the base only. README and the release
  record still give the flat hold of run R1 (+1.9 ps), which the corrected
  flat timing reads as +3.0 ps.
- The hand-off check in mode shift gave the func figures again, and its
  selftest was not run.
