Hold repair volume
==================

The base flow takes the 78,097 synthesized cells of marb to 106,685 placed
instances. 18,562 of those are buffers that the timing repair added for
hold, 17% of the layout's cells. The rest of the growth is the port buffers
(2,976), setup and slew repair (4,297), the scan enable tree (1,405) and the
clock tree. The hold buffers were counted by the kind of path that they delay, the
cause of each large group found, and the largest one taken away.

Census
------

``make hold-census`` runs ``flow/checks/hold_census.tcl`` on the routed
database. The repair names each buffer it adds for hold ``hold<N>``, so the
script takes every such cell, times the worst hold path through its output
on extracted wires, and files the buffer by that path's endpoint and
startpoint: an SI pin, a register file pin, a path from an input port, or a
path between registers. It also lists the names in the database of each
stage, which gives the stage that added each buffer, and reads the worst
hold slack in both modes at SS and FF. The classes below are at FF in
functional mode, where the SI pins are timed too, since the scan flops'
hold check on SI does not depend on the scan enable.

The base layout (main at 41035f5, ``make flow-all``) gave:

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Endpoints
   * - Scan in (SI pins)
     - 10,667
     - 9,248
   * - Port input
     - 5,553
     - 1,787
   * - Register file input
     - 2,278
     - 805
   * - Register to register
     - 64
     - 59
   * - Register file output, port output
     - 0
     - 0

The masters are BUFx2 (12,999), BUFx4 (5,490), HB1xp67 and HB2xp67 (71)
and BUFx6f (2). By stage, the repair after
placement added 71, the repair after the clock tree 14,455, the one after
global routing 2,853 and the repair of the routed database 1,183.

Scan links
----------

The chains are stitched by location right after global placement, when
there is no clock tree yet. Neighbours in a chain then land on whichever
leaf the tree builder gives them, and 16,215 of the 26,620 links joined
flops on two different leaves. Of the 9,248 SI pins with hold buffers, 9,241
sat on such a link. The skew between the two leaves is often small, but
hold takes the launching clock 5% early and the capturing one 5% late, and
gives back only the part of the clock path that the two flops share. Behind
two different leaves that leaves a good part of the 140 ps latency
unshared. A typical link at FF, between flops under two clock gates of one
leaf:

::

   u_port_cam3.g_w_entry[1].entry_beat[116] QN -> u_port_cam3.g_w_entry[5].entry_beat[121] SI
   clock 144.7 ps early at the launching flop, 171.9 ps late at the capturing one,
   13.5 ps back for the shared path, 8 ps uncertainty, 10 ps hold time
   slack +27.5 ps with one BUFx2 (16.4 ps), about +11 ps without it

The link itself is a bare wire, so clock-to-output (43 ps here) must cover
all of that and the 15 ps margin of the repair, and on most links between
leaves it falls a few ps short. On one leaf the two clock paths are shared
to the last buffer, and nothing is lost.

The fix is ``flow/scan_restitch.tcl``, run in the clock tree hook once the
spare leaves are in place and before the repair. It traces each chain from
its scan input, keeps its flops, scan input and scan output, and stitches
it again leaf by leaf: leaves in the order in which the chain first reached
them, and the flops of one leaf by nearest neighbour. Any buffer left
driving nothing is removed. The chains keep their lengths (1,662 or 1,663
flops on clk, 43 on ring_clk), and the links get shorter:

::

   scan restitch: 17 chains, 26637 flops, links between leaves 16215 before and 1410 after,
   link length 82071 um before and 52796 um after, 1 cells of old links removed

The SI hold buffers fell from 10,667 to 912. Of their 787 SI pins, 769 sit
on one of the 1,410 links that still cross leaves, 15 on links within a
leaf and 3 behind a scan input, whose minimum input delay is 0. The scan
shift simulation through all 17 chains passed on the new routed netlist, as
did the floorplan and scan rules of ``flow/check_floorplan.py``.

Port inputs
-----------

Every input has a minimum input delay of 0 against the mean clock arrival
(140 ps at FF), and the capturing clock is taken 5% late, so even a flop
clocked at the mean needs about 25 ps between its port and its D pin. A
typical case at FF:

::

   cam1_awaddr[17] -> u_port_cam1.aw_push_req[36] D
   capture clock 144.1 ps early, slack +31.1 ps, buffers add 61.7 ps, about -30.6 ps without them

Flops behind the clock gates of the reorder buffers get the clock well after
the mean, and a port that fans out to many of them gets buffers in front of
the fan-out and again in front of each flop. The shared buffers are sized
for the worst flop, so the others come out well over:

::

   cam3_rready -> u_rob_cam3.stage[1][97] D
   input at 140.3 ps, capture clock 194.3 ps late, 8 ps uncertainty, 9.3 ps hold time
   four BUFx2 (54.5 ps): after the port buffer (fan-out 5), after an inverter (fan-out 5)
   and two in front of the flop, slack +47.7 ps

This class stays as it is. It follows from the SDC's minimum input delay and
from the insertion delay of the clock gates, and neither is changed here.

Register file inputs
--------------------

The register file model asks for 50 ps of hold on its write pins at every
corner, and its clock leaf sits 7 to 11 ps after the write data flops. Each
pin then needs 45 to 85 ps of buffers, about three:

::

   u_rob_cam0.write_data[64] -> u_rob_cam0.u_sram_high.u_macro wdata_in[0]
   clock 142.4 ps -> 150.2 ps early, slack +30.1 ps, buffers add 45.4 ps, about -15.2 ps without them
   u_rob_dsp1.write_data[64] -> u_rob_dsp1.u_sram_high.u_macro wdata_in[0]
   clock 134.8 ps -> 145.9 ps early, slack +41.7 ps, buffers add 70.0 ps, about -28.3 ps without them

This class also stays. It comes from the model's hold time, which the
layout cannot change.

The hold margin
---------------

``HOLD_SLACK_MARGIN`` is 15 ps on top of the 8 ps hold uncertainty of the
SDC. It applies to the repairs after the clock tree and after global
routing, which time on estimated wires. The layout was rebuilt with 5 ps,
with and without the new chain order. The repair of the routed database,
which runs on extracted wires with 5 ps of margin, is the same in all
builds.

.. list-table::
   :header-rows: 1

   * - Build
     - Hold buffers
     - Scan in
     - Port input
     - Register file
     - Added on the routed database
     - Routed hold before that repair
   * - Placement order, 15 ps (41035f5)
     - 18,562
     - 10,667
     - 5,553
     - 2,278
     - 1,183
     - +4.2 ps
   * - Placement order, 5 ps (8d4c4b9)
     - 11,951
     - 5,222
     - 4,649
     - 2,067
     - 1,556
     - +3.5 ps
   * - Leaf order, 15 ps (353ad48)
     - 8,754
     - 912
     - 5,368
     - 2,370
     - 0
     - +8.3 ps
   * - Leaf order, 5 ps (0469ecf)
     - 8,670
     - 828
     - 5,495
     - 2,284
     - 1,199
     - +2.3 ps

With the chains in placement order the margin cost about 6,600 buffers,
5,400 of them on scan links just short of it. With the chains along the
leaves it costs 84, and it spares the routed database any repair. The
repair after global routing left +15.0 and +15.1 ps on estimated wires in the 15 ps
builds, and routing and extraction took 7 to 11 ps off that. The flow keeps 15 ps
for that reason. The two 5 ps builds also came out with less setup slack
(+37.6 and +56.5 ps against +83.5 and +87.2 ps), which has not been traced. The
flow's own figure is close to sign-off's: on the base layout, which is the
one that the third sign-off read (106,685 cells), the flow reads +9.1 ps of
hold at FF and sign-off read +10.7 ps.

Before and after
----------------

Power is the flow's final report, with its default switching activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (41035f5)
     - Leaf order (353ad48)
   * - Placed instances
     - 106,685
     - 97,052
   * - Hold buffers
     - 18,562
     - 8,754
   * - Standard cell area (flops as scan flops)
     - 16,954 um2
     - 16,221 um2
   * - Utilization over the L
     - 58.48%
     - 56.37%
   * - Power at SS / FF
     - 127 / 170 mW
     - 130 / 175 mW
   * - Worst setup slack at SS
     - +87.2 ps
     - +83.5 ps
   * - Worst hold slack at SS / FF, func
     - +30.9 / +9.1 ps
     - +17.2 / +7.8 ps
   * - Worst hold slack at SS / FF, shift
     - +30.9 / +9.1 ps
     - +17.2 / +7.8 ps
   * - Core clock skew at SS / FF
     - 56.8 / 42.4 ps
     - 57.6 / 42.3 ps
   * - Downstream margin at 588 ps
     - +93.6 ps
     - +93.3 ps

The hold slacks are those of ``make hold-census`` on extracted wires, one
corner a session. The base layout is the one that the third sign-off read,
and its skew and downstream margin are the project's checks of that run.
The new layout's were measured with ``make check-skew`` and ``make
check-eco-ports``. The worst hold path of the new layout runs from
``scan_in[13]`` into the first flop of its chain.

The same change on main at eca6c2d, which keeps a band along the north edge
for the ECO and adds 22 spare leaves, gave the same picture. The restitch
hook was sourced in the clock tree hook after the spare leaves, and the
floorplan and scan rules passed on both builds:

::

   scan restitch: 17 chains, 26637 flops, links between leaves 16339 before and 1596 after,
   link length 83280 um before and 52019 um after, 1 cells of old links removed

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (eca6c2d, worktree 9504450)
     - Leaf order (worktree 6fef3c9)
   * - Placed instances
     - 104,659
     - 96,361
   * - Hold buffers (scan in, port input, register file)
     - 16,317 (9,708, 4,465, 2,059)
     - 8,060 (1,091, 4,597, 2,213)
   * - Added after the tree / after global routing
     - 13,800 / 2,448
     - 6,231 / 1,760
   * - Standard cell area (flops as scan flops)
     - 16,782 um2
     - 16,153 um2
   * - Utilization over the L
     - 57.98%
     - 56.17%
   * - Power at SS / FF
     - 126 / 169 mW
     - 129 / 174 mW
   * - Worst setup slack at SS
     - +62.7 ps
     - +85.7 ps
   * - Worst hold slack at SS / FF, func and shift
     - +33.5 / +11.5 ps
     - +33.9 / +11.4 ps

The scan shift simulation passed on the routed netlist of the second build.

Not yet explained or checked: the reported power rose by 3 mW in both pairs
although some 9,000 buffers went away, in sequential internal power and in
combinational switching power. Sign-off, with the testbench's activity, has
not been run on the new layouts, nor has the equivalence proof of their
routed netlists. The skew and downstream margin were checked on the first
pair only.
