Spare cells in the base
=======================

The revised base gets spare cells for the metal-only revision of release
1.1, on the plan in the specification's section "Spare cells". They are
made in the global placement hook (``flow/spares.tcl``), before the scan
chains are stitched, and the rest of the flow is unchanged but for one
line of ``flow/cts_finish.tcl``, which keeps spare flops out of the ECO's
spare leaves. The two runs of the first plan start from the release-1.0
synthesis netlist, and ``make flow-all FLOW_THREADS=4`` rebuilt everything
from the floorplan on, since the hook is set in ``flow/config.mk``. The run
of the revised plan also synthesized the merged RTL afresh.

The hook placed 85 grid groups and the 8 clusters, and both the stitch
that follows and the restitch along the clock leaves picked up the 218
spare flops (26,594 and 26,637 flops in the base):

::

   spares: 85 groups on a 20 um grid (36 grid points without a legal spot), 8 clusters, 1774 cells, 214.7 um2
   scan stitch: 26812 flops on clk, 43 on ring_clk
   scan restitch: 17 chains, 26855 flops, links between leaves 16954 before and 1675 after, ...

The placement repair reports the spare tie-low nets (about 27 to 30 pins
each) as too large and leaves them alone, as it should, since they are
dont_touch:

::

   [WARNING RSZ-9918] 115 constant output(s), such as spare_cfg_tielo_0/L, hold too many pins or too much wire and were left so. ...

First run and its fault
-----------------------

The first layout (``f06b3bc``) passed the spare check, the floorplan,
SLVT, skew and ECO port checks, but neither netlist simulation (the scan
shift and the four-state check of the control outputs) compiled. From the
scan shift's log:

::

   .../build/flow/def/6_final.v:614226: error: TIEHIx1_ASAP7_75t_R has no port H
   physical.v:44: warning: TIEHIx1_ASAP7_75t_R is declared twice; the last stands [row 8]

The spare tie-high cells were left without any connection, so the netlist
showed them as ``spare_cam0_tiehi_0 ();``. Both simulations stub out every
cell written that way as a physical cell, and the empty module then
replaced the model of every TIEHIx1 in the design. Each spare tie-high
cell now drives a net of its own with no load (``d17315d``), and the second
run below is the one that counts.

Before and after
----------------

"Before" is the release-1.0 base rebuilt from ``cfdf496`` with the same
synthesis netlist and four threads. It gave the release's figures exactly
(98,084 cells, 56.51%, the same skew), so the flow is repeatable here.
"First plan" is the second run with spares, on ``d17315d``. "Revised plan"
is the base after the spare plan's clusters were enlarged (``dbdc728``,
with the port clusters' tie-low cells raised from 3 to 5 here) and after
the merge of main, so it also holds the cut points and VERSION cells of
release 1.1 and the changed clock tree completion. Its spares are RVT
cells. The plan has since moved every spare to LVT (``30757fd``), which
changes no cell's size or place, and that base was not run here. Setup is the flow's
final report at SS, hold its worst at FF, skew the project's own check
(``make check-skew``) and utilization the floorplan check over the L.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``cfdf496``)
     - First plan (``d17315d``)
     - Revised plan (``3f894ad``)
   * - Spare cells
     - 0
     - 1,774 (218 flops), 214.7 um2
     - 1,992 (218 flops), 232.3 um2
   * - Cells, taps and fill aside
     - 98,084
     - 97,798
     - 99,836
   * - Hold buffers (``hold*``)
     - 9,657
     - 7,657
     - 7,541
   * - Design area (final report)
     - 19,791 um2
     - 19,824 um2
     - 19,877 um2
   * - Utilization over the L
     - 56.51%
     - 56.60%
     - 57.09%
   * - Core skew, func and shift, SS
     - 50.7 ps
     - 63.9 ps
     - 74.8 ps
   * - Core skew, func and shift, FF
     - 43.5 ps
     - 35.9 ps
     - 53.6 ps
   * - Setup WNS, SS
     - +64.7 ps
     - +69.5 ps
     - +59.3 ps
   * - Hold WNS, FF
     - +13.6 ps
     - +5.4 ps
     - +8.0 ps
   * - Global route overflow
     - 44
     - 32
     - 16
   * - Router markers
     - 1,776 (the notch pins)
     - 1,776 (the notch pins)
     - 1,776 (the notch pins)

The spares of the first plan are 0.62 points of utilization, yet the layout
grew by only 0.09 points, because the repairs after the tree put in 2,000
fewer hold buffers. That, the lower hold slack and the changed skew come
from a different tree and a different repair path rather than from the
spares' own load. The tree builder sees 218 more sinks and builds another
tree, and the hold repair after it found 2,960 endpoints to mend where the
base had 3,302. The routed repair (``flow/route_repair.tcl``, hold margin
5 ps) then found the routed hold slack of the base at +3.3 ps and mended it
to +13.6 ps with 704 more buffers, while the run with spares came out of
routing at +5.35 ps and was left there. The revised plan came out of
routing at +7.96 ps and was left there too. Either way the hold slack of
the revised base is thinner than the release's, and chip-level flat
timing, which read hold 4 to 6 ps worse than the block alone, would leave
little of it. The setup path at SS of the first plan is in cam3's reorder
buffer (``u_rob_cam3.slot_live[10]`` to the low macro's ``raddr_in[0]``),
a path through the register file's typical-only model.

With the revised plan the core skew at SS is 74.8 ps, 5.2 ps under the
limit. Both ends are leaves that the tree's completion adds, not spares:

::

   func slow clk: 26826 clock pins, latency 247.9 to 322.7 ps, skew 74.8 ps
     earliest u_port_cam3.w_in_beat[120]$_DFF_P_/CLK
     latest u_rob_cam3.u_sram_high.u_macro/rclk

The earliest pin is on ``clock_spare_leaf_19``, one of the ECO's spare
leaves, and the latest on the register file leaf of cam3's high macro. No
run of the merged base without spares was made, so how much of the rise
from 63.9 ps the enlarged clusters, the cut points and the changed tree
completion each bring is not known.

Checks
------

On the revised plan (``3f894ad``), and the same on the first plan where a
figure differs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-spares``
     - PASS: 1,992 of 1,992 spares in the layout, 3,559 of 3,559 inputs
       tied, none used, 218 of 218 flops on 99 ungated clk leaves that are
       not ECO spare leaves and on clk scan chains, none in the notch, on a
       macro, in a pin-access gap or in a blockage, and none farther than
       13.6 um from a tie-high or tie-low cell of its group (first plan:
       1,774 spares, 101 leaves, 12.6 um)
   * - ``make check-spares-bad``
     - PASS: the check failed on ``spare_cfg_nand2_0`` missing, on
       ``spare_cfg_sdfh_0`` behind a clock gate of queue 0 and on
       ``spare_cfg_sdfh_1`` on ``clock_spare_leaf_0``
   * - ``make check-final-floorplan``
     - PASS, 16 clk chains of 1,675 to 1,676 flops, 26,855 of 26,855 scan
       flops on a chain
   * - ``make check-scan``, ``check-xprop``, ``check-slvt``,
       ``check-unloaded``
     - PASS (SLVT 0.5%; every one of 36,089 buffers and inverters drives a
       load, the free spares aside)
   * - ``make check-skew``
     - PASS, figures above
   * - ``make check-eco-ports``
     - PASS, downstream margin at 588 ps 41.1 ps (first plan 83.3 ps)
   * - ``make check-eco-flops``
     - PASS, 375.7 ps after the capture flops, 442.7 ps into the launch
       flops
   * - ``make equivalence`` (placed netlist of the first plan, spares included)
     - EQUIVALENT
   * - ``signoff run signoff/marb.toml --only structure`` (final netlist)
     - PASS, 7 of 7 items; the spares' unconnected outputs and tied inputs
       need no entry
   * - ``signoff run signoff/marb.toml --only electrical``
     - PASS, 13 of 13 items, the tie nets of about 30 pins included
       (neither Liberty nor the SDC limits fanout)

The ECO on the revised base (``make eco``, then ``make eco-checks``) moved
845 of the cam2 and cam3 port flops onto 18 of the 22 spare leaves and kept
one on a base leaf that would have been left empty, with leaf loads of 10
to 64 register pins, and changed 3.98% of the base's cells (1,824 added and
2,150 moved). Its own figures were +12.9 ps of setup at SS and +12.4 ps of
hold at FF. Its skew check gave 69.1 ps at SS and 58.1 ps at FF, the
downstream margin at 588 ps was 47.6 ps, and the floorplan check in its ECO
mode passed, with all 17 chains in the base's order. ``make eco-spares``
found every spare where and as the base has it, so the ECO moves no spare
flop. On the first plan the same ECO gave +15.2 ps and +7.6 ps, 4.49% of
the cells changed, skew 60.6 and 37.0 ps, and every spare unmoved.

Not run
-------

The sign-off command was run on the revised plan's base for its structure
and electrical groups alone, and not on the ECO, so the sign-off figures of
setup, hold and equivalence are still to come from a whole run. The early sign-off run on the first
plan's placed DEF passed its placement, exceptions, constrained and sdc
groups and failed its lock check only because
``signoff/marb_meco.limits.toml`` was not yet in the project (it is since
the merge). The ECO's equivalence proof and the
equivalence proof of the revised plan's placed netlist were not run.
