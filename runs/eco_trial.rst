ECO trial on the routed base
============================

The ECO (``make eco``, ``eco/marb_eco.tcl``) was run on a base built from
commit 6b0304b with ``make flow-all``, which holds the band along the north
edge and the 22 spare clock leaves of commit eca6c2d. The ECO script is that
of commit ea239ff. Its own checks (``make eco-checks``) and the proof
(``make equiv-eco``) followed. The base had 98,096 logic cells (fill,
decap and taps aside), setup +64.7 ps at SS and hold +13.6 ps at FF.

Result
------

The 888 cam2 and cam3 pins stand on the north edge from x = 2.00 to
107.08 um, alternately on M5 and M7, in the base's order. The 846 boundary
flops and 1,289 port buffers and inverters moved into the band, and 1,503
buffers that had served the wires to the west edge were removed. Of the
flops, 845 hang on the 22 spare leaves, which then drive 17 to 64 register
pins each, and one stays on its base leaf, which would otherwise be left
without a register. The moved flops' scan enables got 44 leaves of their
own. Repair added 589 buffers for slew and capacitance on the long nets
from the band to the camera logic and 1,571 delay cells for hold on the
input paths. The router left no violation beyond the base's own 1,776
markers between the dsp0 pins and the notch.

::

   eco: 888 ports, 846 boundary flops, 1289 port buffers and inverters to move, 1503 buffers between them to remove
   eco: 845 flops on 22 of 22 spare leaves and 0 on other leaves, 1 kept on base leaves that would be left empty, leaves of up to 64 register pins
   eco: routed 1 slow: setup -114.4 ps (TNS -15383.3 ps), hold 34.7 ps
   eco: routed 2 slow: setup 17.6 ps (TNS 0.0 ps), hold 30.4 ps
   eco: 2204 cells added, 2182 moved, 223 resized in place, 1503 removed: 4.47% of 98096 base cells added or moved
   PASS eco/chains: 17 scan chains in the base's order
   Verdict: EQUIVALENT

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Cells added and moved
     -
     - 2,204 and 2,182, 4.47% of 98,096 (limit 5%)
   * - Core skew at SS / FF (func and shift)
     - 50.7 / 43.5 ps
     - 65.5 / 49.7 ps (limit 80)
   * - Worst register clock slew at SS
     - 75.0 ps
     - 76.2 ps, both on u_rob_cam3 leaves of the base
   * - Worst clock slew on the spare leaves at SS
     - 26.4 ps
     - 63.9 ps (tree limit 70)
   * - Setup slack at SS / FF
     - +64.7 / +322.1 ps
     - +17.5 / +295.8 ps
   * - Hold slack at SS / FF
     - +29.9 / +13.6 ps
     - +30.5 / +7.9 ps
   * - Pins over the slew limit at SS
     - 0
     - 0
   * - Downstream margin at 588 ps (SS)
     - +88.0 ps
     - +74.9 ps
   * - Router violations
     - 1,776 (notch)
     - 1,776 (the same)
   * - Run time (4 threads)
     -
     - 80 s for the script, 2.9 min with GDS, checks and proof

Slacks are the layout tool's on its own extraction, read in one session
with both corners. Skew, margin and slew are the project's scripts, one
corner a session.

Sign-off
--------

Groups of ``signoff run signoff/marb_eco.toml --only ...`` on the trial
layout, each with its own ``--out``:

::

   PASS  frozen       10 of 10 items passed, 174 s
   figures: cells_added=2204 cells_removed=1503 cells_resized=1025 cells_moved=2182 nets_rerouted=8616
   PASS  structure    7 of 7 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 57 s
   PASS  rtl          6 of 6 items passed, 113 s
   PASS  placement    4 of 4 items passed, 41 s
   PASS  macros       7 of 7 items passed, 344 s
   PASS  routing      5 of 5 items passed, 830 s
   PASS  electrical   13 of 13 items passed, 627 s
   PASS  slack        39 of 39 items passed, 631 s
   pass setup/func/SS: 0.025206 ns (at least 0), cam2_bready to u_port_cam2.bid[1]$_DFFE_PP_/D
   pass hold/func/FF: 0.006407 ns (at least 0), g_queue[9].u_queue.in_req[37]$_DFF_P_/QN to g_queue[9].u_queue.g_entry[1].entry_req[37]$_DFF_P_/D

Sign-off counts more cells as resized than the ECO's own figure, which
leaves out those that also moved. Its worst setup path at SS starts at
cam2_bready, which runs from the north edge to the B buffer's load logic,
still in the cam2 band, and back to the moved bid register.

How the script came to be
-------------------------

The first try ran on the base as it stood, with 13 spare leaves at 8 um
pitch and no room kept along the north edge. The placer had to push 3,101
cells aside, up to 44 um, the flops spread over 71 leaves, and the router
ended with 816 violations of its own. The base therefore keeps a band of
9.18 um along the north edge (one scan flop and four buffers a port at a
density of 0.6), and enough BUFx12f spares just south of it for the flops
to move. A hard blockage failed the base's placement check, since the taps
and row ends stand in the band (DPL-0033), so the band is a soft blockage
that only global placement keeps out of.

On that base the ECO first took the nearest leaf with room, and a third of
the flops went to standing leaves that come 20 to 40 ps late. They now go to
spare leaves only, inputs first and to the earliest spares.

Hold was the next cost. In the base the camera input flops stood 20 to
30 um from their pins, and those wires gave 35 ps at FF. Next to their pins
on the north edge they lost it, and 566 input paths missed hold by up to
37 ps, which took 1,400 to 1,600 buffers. Freeing the delay cells for hold
halved the count, and removing the west edge's buffers instead of moving
them saved another 0.5% of the cells. Setup repair on the global routes
resized over 2,000 cells, and the routed result still missed by up to
18 ps, so setup is now repaired only on extracted parasitics, in up to
three rounds.

Sign-off's electrical check then found 676 pins over the slew limit at SS
on that layout:

::

   fail slew/func/SS: 676 pins over; worst u_port_cam3.aw_push_req[63]$_DFF_P_/SE 0.5065 ns (at most 0.32)

They were the scan enables of the moved flops, still on leaves of the
scan enable tree far away, their scan links to the flops that stayed, and
long nets whose detailed routes came out slower than their global routes.
Repair had passed over the first two, since scan_en is constant in the
functional mode. The moved flops now get scan enable leaves of their own,
the case analysis is lifted while repair_design runs, and slew is repaired
again on the routed nets. That cost 1,085 buffers, until the input flops,
which drive the long nets, were sized to SDFHx3, whose clock pin loads no
more than SDFHx1's (SDFHx4 raised the spare leaves' slew to 73.5 ps).
The frozen check also counted one base leaf whose registers had all moved
as a removed branch, so that leaf keeps the moved flop nearest to it.

.. list-table::
   :header-rows: 1

   * - Run
     - Base cells
     - Added + moved
     - Setup SS
     - Hold FF
   * - First try, base without band
     - 106,697
     - not counted, 816 router violations
     - 
     - 
   * - Nearest leaf with room
     - 104,671
     - 5.93%
     - -36.1 ps
     - +8.3 ps
   * - Spares only, delay cells freed
     - 104,671
     - 4.96%
     - +52.6 ps
     - +7.8 ps
   * - West edge buffers removed, routed repair
     - 104,671
     - 4.45%
     - +58.0 ps
     - +7.8 ps
   * - The same on base 6b0304b
     - 98,096
     - 4.94%
     - +17.3 ps
     - +8.0 ps
   * - Setup on routed nets only
     - 98,096
     - 4.61%
     - +9.1 ps
     - +7.0 ps
   * - Scan enable leaves, slew repaired on routed nets
     - 98,096
     - 4.98%
     - +17.0 ps
     - +6.9 ps
   * - Input flops SDFHx3 (this trial)
     - 98,096
     - 4.47%
     - +17.5 ps
     - +7.9 ps

What is open
------------

The change count stays within about half a percent of its limit, because
some 2,200 cells must be added whatever the base. Most of them are hold
delay on the input paths, which lost the wire delay that held them on the
west edge. The input delay counts from a reference some 8 ps ahead of the
earliest register at FF, so every spare leaf needs that delay. A base that
grows its hold buffers on the camera inputs, or one with fewer cells, moves
the figure up, and the ECO's own check fails then.

Skew at SS rose by 15 ps, as the latest register (in u_rob_cam3) came 7 ps
later and the earliest 8 ps earlier, which leaves 15 ps to the limit. The
worst clock slew at SS (76 ps) lies on a leaf of the base in u_rob_cam3,
outside the ECO, and is over the tree's own target of 70 ps in the base
too.
