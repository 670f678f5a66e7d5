Clock tree fixes for release 1.1
================================

Release 1.0 left a clock leaf buffer without sinks in both revisions, a scan
enable buffer without loads in the ECO, and a hold slack at FF in marb_eco
7 ps below the base's. These runs found the cause of each in the base's tree
completion (``flow/cts_finish.tcl``) and in the ECO script, and record the
layouts before and after.

The base was built again from the clock tree stage on with
``make flow-all FLOW_THREADS=4``, then the ECO with ``make eco``, on the
release's RTL and placement (commit ``024efc9``). For the same measurements
on release 1.0, its layouts were rebuilt from commit ``cfdf496`` in a build
folder of their own. The rebuilt tree stage wrote the same database as the
release run (first sha1 digits ``3aa81ef8771f36144f47`` in both logs), and
the rebuilt ECO changed the same 4.47% of the cells.

The dangling clock leaf
-----------------------

Each of the 22 spare leaves for the ECO took over the 12 register clock pins
nearest to it, from whichever leaf drove them. Next to the band,
``clkbuf_leaf_103_clk`` had 51 sinks after the tree builder and gave all of
them to the spares, and three more leaves kept 4, 12 and 16 of their 50 to
52. Neither the scan restitch nor the macro leaves took any pin.

A spare now takes the nearest pins but at most half of those of any one
leaf, so every leaf keeps at least 25 sinks and every spare still gets its
12. The tree's completion also walks the whole clock tree, through the
clock gates, and stops with an error on any buffer without sinks.

``flow/checks/unloaded_buffers.py`` reads a final DEF and fails on every
buffer, inverter or delay cell whose output drives nothing, clock or not.
``make check-unloaded`` runs it on the base and ``make eco-unloaded`` on the
ECO. ``make check-unloaded-bad`` runs it on a generated DEF with one such
buffer and one such inverter, and fails unless the check names exactly
those two.

::

   FAIL unloaded buffers, build/flow/def/6_final.def: 1 of 36425 buffers and inverters drive no load
     clkbuf_leaf_103_clk (BUFx6f_ASAP7_75t_L): net clknet_leaf_103_clk has no load

The ECO's scan enable buffer
----------------------------

The ECO gives the moved flops scan enable leaves of their own near the
band. The base's enable buffer ``scan_enable_buffer_0_21`` drove only moved
flops, so it was left driving nothing. The ECO now removes every base enable
buffer left without loads, and any buffer above it that this empties, and
routes the net above it again. On the new base one buffer was removed.

The hold that the ECO takes
---------------------------

The worst hold path of marb_eco at FF in release 1.0 was
``g_queue[9].u_queue.in_req[37]`` to ``g_entry[1].entry_req[37]``. Its
launching leaf ``clkbuf_leaf_67_clk`` (BUFx6f) drove 55 sinks in the base,
45 of them cam2 and cam3 port flops, and 10 after the ECO. In release 1.0,
29 leaves lost more than 8 sinks that way, up to 49 of 56. Timed at FF on
extracted wires, the path lost 17.7 ps in the ECO, in the leaf buffer, in
the leaf's wire and in the flop's clock-to-output, which the leaf's sharper
edge makes faster:

.. list-table:: in_req[37] to entry_req[37] at FF (ps)
   :header-rows: 1

   * - Step
     - Release 1.0 base
     - Release 1.0 ECO
     - Base after
     - ECO after
   * - clkbuf_leaf_67_clk
     - 31.4
     - 22.1
     - 31.2
     - 27.3
   * - Wire to in_req[37]/CLK
     - 1.7
     - 0.7
     - 1.4
     - 0.6
   * - in_req[37] CLK to QN
     - 44.8
     - 37.7
     - 41.6
     - 36.4
   * - Hold slack
     - +26.0
     - +8.3
     - +23.5
     - +13.1

We first computed a spread of the port flops on the release's tree: a
greedy swap of port flops with other leaves' flops, so that no leaf holds
more than a given number. At 16 a leaf, 278 flops had to move, on average
31 um from their new leaf buffer, and at 8 a leaf up to 104 um. Such clock
wires would cost more skew than they save.

The tree's completion instead gives every leaf that holds more than 8 port
flops a BUFx16f (30 leaves). The load that the ECO takes off then changes
the leaf's delay and edge much less. What is left of the loss comes mostly
from the leaf net, which the ECO routes again to the remaining sinks only,
and which a stronger buffer cannot keep.

.. list-table:: Latency of leaf buffers at FF, base to ECO (ps)
   :header-rows: 1

   * - Leaf
     - Port flops moved
     - Release 1.0
     - After
   * - clkbuf_leaf_67_clk
     - 45
     - -8.4
     - -2.9
   * - clkbuf_leaf_68_clk
     - 49
     - -7.4
     - -3.3
   * - clkbuf_leaf_74_clk
     - 37
     - -7.0
     - -2.0
   * - clkbuf_leaf_80_clk
     - 39
     - -6.9
     - -2.5
   * - clkbuf_leaf_280_clk
     - 44
     - -5.4
     - -0.8

The boundary flop walk
----------------------

The tree's completion and the port flop slack check
(``flow/eco_port_flops.tcl``) each walked from the cam2 and cam3 ports to
their boundary flops. Both now source ``flow/port_flops.tcl``. On the
release base the old walks found 846 flops (cts_finish.tcl) and 558 capture
and 288 launch flops (eco_port_flops.tcl), and the shared one found the same
846 names and the same counts. The new layouts give the same counts.

Figures
-------

Sign-off figures come from ``signoff run signoff/LEVEL.toml --only slack``
(build/signoff/slack_base and slack_eco), and those of release 1.0 from
release1.rst. "Own STA" is the layout tool's extraction with the FF
libraries alone and the ECO's functional SDC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - After
   * - Buffers and inverters without load, base and ECO
     - 1 and 2
     - 0 and 0 (36,008 and 37,296 checked)
   * - marb_eco hold at FF (sign-off)
     - +6.4 ps
     - +8.2 ps, ``u_rob_cam2.write_data[102]`` into its register file
   * - marb_eco hold at FF (own STA)
     - +7.9 ps
     - +10.1 ps
   * - in_req[37] to entry_req[37] at FF, base and ECO (own STA)
     - +26.0 and +8.3 ps
     - +23.5 and +13.1 ps
   * - marb hold at FF (sign-off)
     - +13.5 ps
     - +2.2 ps, ``cam2_wdata[108]`` to ``u_port_cam2.w_in_beat[125]``
   * - marb hold at FF (own STA)
     - +12.4 ps
     - +5.3 ps
   * - marb and marb_eco setup at SS (sign-off)
     - +81.2 and +25.2 ps
     - +97.6 and +16.6 ps
   * - Core skew, base, SS and FF (``make check-skew``)
     - 50.7 and 43.5 ps
     - 55.3 and 49.0 ps
   * - Core skew, ECO, SS and FF (``make eco-skew``)
     - 65.5 and 49.7 ps
     - 64.1 and 54.0 ps
   * - Cells of the base, and added or moved by the ECO
     - 98,096; 4.47%
     - 97,689; 4.83%
   * - cam2 and cam3 port flops, 150 ps at SS (``make check-eco-flops``)
     - 224.2 and 419.9 ps
     - 161.4 and 432.5 ps

Open
----

The base's hold at FF fell to +2.2 ps on input port paths, which lost the
hold buffers that the release gave them (``dsp1_awaddr[5]`` had two and now
has none), although no change here touches them. Their budget counts from
the register nearest the mean clock arrival. With both corners loaded, as
in the flow's repairs, that register must be near the mean at SS and FF at
once, so at FF it can stand apart from the one that sign-off picks with FF
alone. On the new base the flow's register reaches its clock 12.1 ps later
at FF than the one of FF alone (6.6 ps on the release base). The routed
``dsp1_awaddr[5]`` path then reads +17.5 ps with both corners loaded and
+5.3 ps at FF alone. The new tree changed the register picked and, with it, this
gap. The cure belongs to the hold repair of the input ports, which should
judge FF against the register that FF alone gives. It was not made here.

The capture side of the port flop provision fell from 224.2 to 161.4 ps,
still over 150 ps. That path (``u_port_cam3.fill_q[2]`` to ``prio[1]``)
has the same clock on both ends as before. The repair now left the flop at
SDFHx1 where it had been SDFHx2.

marb_eco's setup at SS fell from +25.2 to +16.6 ps on ``cam3_rready`` to
``u_rob_cam3.stage[0][45]``, a port-to-flop path of the kind that the 150 ps
provision leaves out. The ECO also added 337 cells more than in release 1.0,
which leaves it 0.17 points under its 5% limit.

Neither level was run through the whole sign-off, and the scan shift,
equivalence and floorplan checks were not run on these layouts except for
the ECO's floorplan check (``make eco-floorplan``, passed).
