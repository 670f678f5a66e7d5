First whole sign-off
====================

``make signoff`` rebuilt the block from an empty build folder to GDS, ran the
project's own checks and then every group of ``signoff run``. The run took
58 minutes, 55 of them in the ``constrained`` check, which traces every one
of the 3,098 ports alone in both modes. Timing passed in both modes at SS,
TT and FF on sign-off's own extraction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +62.0 ps
     - +233.0 ps
     - +330.8 ps
     - +22.0 ps
     - +13.1 ps
     - +7.7 ps
   * - shift
     - +833.8 ps
     - +954.6 ps
     - +1,021.5 ps
     - +22.0 ps
     - +13.1 ps
     - +7.7 ps

Sign-off read a clock skew of 39.8 ps, a port skew of 19.9 ps and a clock
slew of 50.8 ps at TT, and the clocks, sdc, constrained, slack, routing,
placement, grid, macros, lvs and size checks passed. The project's skew check
read 51.1 ps at SS and 29.3 ps at FF, the ECO's downstream margin 9.6 ps,
and utilization over the L 57.85%. Five faults of the layout came out:

::

   fail slew/func/SS: 18 pins over; worst u_rdist.g_arm[1].u_clock_gate.u_cell/SE
        0.3354 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between:
        scan_out[14], scan_out[15], scan_out[16]
   fail SS: 25 of 107579 loaded nets have no or partial parasitics (unrouted or
        open?): clock_spare_leaf_0, clock_spare_leaf_1, ...
   fail rule/M7.W.2: 6 of 'Max. horizontal width of M7 : 640nm'
   fail rule/V6.S.1-2-3: 3188 of 'Min. spacing between V6 : 45nm'
   fail paths: 1 of 18 exceptions match no path in any mode:
        set_max_delay at constraints/marb_func.sdc:91

The equivalence, rtl, structure and crossings checks could not read the
netlist (Yosys: "Cannot add cell clock_spare_leaf_0 because a signal with the
same name was already created"), and every check that needs the testbench
stopped because design.json lists no testbench files yet.

Causes and fixes
----------------

* scan_en. It is constant in both modes, so no timing repair looks at it,
  and the buffers that placement's repairs had strung along it (18 levels,
  a net of 130 um from one INVx2 to a clock gate) left 18 SE pins over the
  slew limit. ``flow/scan_enable_tree.tcl``, run before the clock tree, now
  takes those 1,490 cells out and builds a tree of its own over a grid:
  leaves of at most 24 SE pins in tiles of 10 um, levels above on tiles of
  20, 40 and 80 um, and a BUFx12f root at the port, 1,401 buffers on five
  levels in all, kept by dont_touch.
* Scan outputs. The stitching script tied three scan outputs straight to the
  last flop's functional net, and no later step buffered them. Each chain
  now ends on a BUFx2 of its own.
* Names. The added clock leaves gave their net the name of their buffer,
  which a netlist reader refuses. The nets are now called ``NAME_net``.
* V6 and M7. The grid joined M6 to M8 by a direct stack. Both layers run
  horizontally, so the stack drew M7 along the whole length of each M8 strap
  (216 um long, 0.27 um wide, against a maximum of 0.64 um across M7) and
  filled it with V6 cuts 34 nm apart. The grid now has an M7 strap, 0.544 um
  wide, under each M9 strap, with M6 to M7 and M7 to M8 joined at their
  crossings at a cut pitch of 78 nm.
* Exception. The RTL change of the core reset synchronizer left no path from
  rst_n into the ring_clk domain, so that bound matched nothing and was
  removed, and each reset pin is now bounded to its own clock alone.

The ECO margin of 9.6 ps, on the reset gate of dn_rready, fell to -7.7 ps on
the next layout of the same settings, since the flow timed the downstream
port at the base budget of 470 ps. The layout is now timed with the ECO's
constraints (588 ps on the downstream port), which are stricter than the
base's in that one respect, and the margin rose to 110.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Next layout (flow's own figures)
   * - ECO downstream margin
     - +9.6 ps
     - +110.2 ps
   * - Core skew SS / FF (project's check)
     - 51.1 / 29.3 ps
     - 44.5 / 30.1 ps
   * - Worst setup / hold
     - +62.0 / +7.7 ps (sign-off)
     - +66.8 / +7.3 ps (the layout tool's extraction)
   * - Router markers
     - 1,776 at the notch
     - 1,776 at the notch
