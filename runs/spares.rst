Spare cells in the base
=======================

The revised base gets spare cells for the metal-only revision of release
1.1, on the plan in the specification's section "Spare cells". They are
made in the global placement hook (``flow/spares.tcl``), before the scan
chains are stitched, and the rest of the flow is unchanged but for one
line of ``flow/cts_finish.tcl``, which keeps spare flops out of the ECO's
spare leaves. Both runs below start from the release-1.0 synthesis and
floorplan, and ``make flow-all FLOW_THREADS=4`` rebuilt everything from the
floorplan on, since the hook is set in ``flow/config.mk``.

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
"After" is the second run with spares. Setup is the flow's final report at
SS, hold its worst at FF, skew the project's own check (``make check-skew``)
and utilization the floorplan check over the L.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``cfdf496``)
     - After (``d17315d``)
   * - Spare cells
     - 0
     - 1,774 (218 flops), 214.7 um2
   * - Cells, taps and fill aside
     - 98,084
     - 97,798
   * - Hold buffers (``hold*``)
     - 9,657
     - 7,657
   * - Design area (final report)
     - 19,791 um2
     - 19,824 um2
   * - Utilization over the L
     - 56.51%
     - 56.60%
   * - Core skew, func and shift, SS
     - 50.7 ps
     - 63.9 ps
   * - Core skew, func and shift, FF
     - 43.5 ps
     - 35.9 ps
   * - Setup WNS, SS
     - +64.7 ps
     - +69.5 ps
   * - Hold WNS, FF
     - +13.6 ps
     - +5.4 ps
   * - Global route overflow
     - 44
     - 32
   * - Router markers
     - 1,776 (the notch pins)
     - 1,776 (the notch pins)

The spares themselves are 0.62 points of utilization, yet the layout grew
by only 0.09 points, because the repairs after the tree put in 2,000 fewer
hold buffers. That, the lower hold slack and the changed skew come from a
different tree and a different repair path rather than from the spares'
own load. The tree builder sees 218 more sinks and builds another tree, and
the hold repair after it found 2,960 endpoints to mend where the base had
3,302. The routed repair (``flow/route_repair.tcl``, hold margin 5 ps)
then found the routed hold slack of the base at +3.3 ps and mended it to
+13.6 ps with 704 more buffers, while the run with spares came out of
routing at +5.35 ps and was left there. The hold slack of the revised base
is therefore thinner than the release's, and chip-level flat timing, which
read hold 4 to 6 ps worse than the block alone, would leave little or
none of it. The setup path at SS is now in cam3's reorder buffer
(``u_rob_cam3.slot_live[10]`` to the low macro's ``raddr_in[0]``), a path
through the register file's typical-only model.

Checks
------

On the second run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-spares``
     - PASS: 1,774 of 1,774 spares in the layout, 3,159 of 3,159 inputs
       tied, none used, 218 of 218 flops on 101 ungated clk leaves that are
       not ECO spare leaves and on clk scan chains, none in the notch, on a
       macro, in a pin-access gap or in a blockage, and none farther than
       12.6 um from a tie-high or tie-low cell of its group (an item added
       to the check afterwards and run on the same layout)
   * - ``make check-spares-bad``
     - PASS: the check failed on ``spare_cfg_nand2_0`` missing, on
       ``spare_cfg_sdfh_0`` behind a clock gate of queue 0 and on
       ``spare_cfg_sdfh_1`` on ``clock_spare_leaf_0``
   * - ``make check-final-floorplan``
     - PASS, 16 clk chains of 1,675 to 1,676 flops, 26,855 of 26,855 scan
       flops on a chain
   * - ``make check-scan``, ``check-xprop``, ``check-slvt``
     - PASS (SLVT 0.1%)
   * - ``make check-skew``
     - PASS, figures above
   * - ``make check-eco-ports``
     - PASS, downstream margin at 588 ps 83.3 ps
   * - ``make check-eco-flops``
     - PASS, 236.6 ps after the capture flops, 363.8 ps into the launch
       flops
   * - ``make eqcheck`` (placed netlist, spares included)
     - EQUIVALENT

The ECO on this base (``make eco``, then ``make eco-checks``) moved the 846
cam2 and cam3 port flops onto 21 of the 22 spare leaves, with leaf loads of
12 to 56 register pins, and changed 4.49% of the base's cells (2,217 added
and 2,175 moved). Its own figures were +15.2 ps of setup at SS and +7.6 ps
of hold at FF. Its skew check gave 60.6 ps at SS and 37.0 ps at FF, the
downstream margin at 588 ps was 69.3 ps, and the floorplan check in its ECO
mode passed, with all 17 chains in the base's order. ``make eco-spares``
found every spare where and as the base has it, so the ECO moves no spare
flop.

Not run
-------

The sign-off command was not run on either level with spares, so the
sign-off figures of setup, hold, structure, electrical rules and equivalence
are still to come from the block owner's run. The early sign-off run on the
placed DEF failed its lock check only because
``signoff/marb_meco.limits.toml`` is not yet in the project. The ECO's
equivalence proof (``make eqcheck-eco``) was not run.
