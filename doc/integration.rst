Orchha-MARB integration notes
=============================

Orchha-MARB is delivered as a hard block in two revisions. The base revision
has its downstream port on the south edge for a NoC router placed next to it.
The ECO revision is for the floorplan in which the ISP moves north and pushes
the router away. It gives the downstream port a 50% budget and moves cam2 and
cam3 to the north edge. Everything else is the same in both, so the chip team
can take whichever its floorplan needs. The signals, register map and ring
frames are given in the Orchha-MARB interface document, and the design in the
Orchha-MARB specification.

Outline and pins
----------------

The block is an L. Its bounding box is a square of side ``S``, and the
north-east quarter of the square (x and y above ``S/2``) is the notch for the
display engine's line-buffer partition. The abstract leaves the notch free. If
the flow has to fall back to the full square, the notch is drawn in the LEF as
an obstruction on every layer. ``S`` is set from the first synthesis. The first
estimate is 178 um, and with the 8-beat write buffers it is nearer 195 um.

.. list-table::
   :header-rows: 1

   * - Interface
     - Base revision
     - ECO revision
     - Pin layers
   * - dsp0
     - notch west edge
     - notch west edge
     - M4, M6
   * - dsp1
     - notch south edge
     - notch south edge
     - M5, M7
   * - cam0, cam1
     - west edge, south half
     - west edge, south half
     - M4, M6
   * - cam2, cam3
     - west edge, north half
     - north edge, west of the notch
     - M4, M6 (base), M5, M7 (ECO)
   * - dn (downstream)
     - south edge
     - south edge
     - M5, M7
   * - ``clk``, ``rst_n``
     - south edge, middle
     - south edge, middle
     - M5, M7
   * - ring, ``ring_clk``, ``ring_rst_n``
     - east edge
     - east edge
     - M4, M6
   * - scan
     - east edge
     - east edge
     - M4, M6

The block routes signals on M1 to M7. Its power grid has a mesh on M8 and M9,
fed at points on a 50 um grid that stand for the chip's bumps. The static IR
drop inside the block is within 3% on each rail, with 2.0 mW taken for each of
the twelve macros. That 3% is the block's share, and the chip's own drop down
to the block's mesh adds to it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift mode
     - Notes
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - Every AXI signal and every fill level is synchronous to it.
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - Asynchronous to ``clk``. All ring pins are synchronous to it.

The only crossing between the clocks is inside the block, in the ring
station. The uncertainty is 35 ps for setup and 8 ps for hold, and the core
skew inside the block is at most 80 ps in both revisions.

Resets
------

``rst_n`` must be the ARESETn of the six display and camera masters and of the
NoC port that the block drives, because AXI has the two ends of an interface
share one reset. A core reset of the block alone, with the NoC still running,
would let stale responses come back on reused IDs. ``ring_rst_n`` is the reset
of the whole configuration ring, common to every station on it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Other clock during reset
     - Clears
   * - ``rst_n``
     - 32 ``clk`` cycles
     - ``ring_clk`` running
     - all AXI state, counters and configuration registers
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - ``clk`` running
     - the ring station only

Both are active low, may be asserted at any time and in any order, and are
released through synchronizers inside the block. A core reset returns every
configuration register to its reset value, so software must program them
again afterwards. While the core is in reset the ring station answers requests
with status ``10``. In scan mode both synchronizers are bypassed and the
tester drives the resets directly.

AXI use
-------

* Exclusive access is not supported. The ports have no lock, region or user
  signals, because a master's reads and writes leave with unrelated IDs.
* Bursts are at most 8 beats. ``awlen[7:3]`` and ``arlen[7:3]`` must be 0,
  and a longer burst corrupts later writes.
* A master sends exactly ``awlen + 1`` W beats for each AW, in AW order.
* The downstream port uses 9-bit IDs. The NoC must keep R beats and B
  responses in order per ID and may interleave R beats of different IDs.
* ``dn_rready`` and ``dn_bready`` are high whenever the block is out of reset.
* A port under pressure raises the ``AxQOS`` of its requests to its urgent
  QoS, 15 at reset.

Fill levels
-----------

Each master drives a 4-bit fill level, which the block samples like any other
input of that port, with the same budget. It must therefore be synchronous to
``clk``. A master whose buffer runs on another clock must bring the level into
the ``clk`` domain before the pin. The block uses a fill level at most three
cycles after it appears at the pin. At reset a display port is under pressure
at fill levels of 2 and below, and a camera port at 14 and above.

Port budgets
------------

The chip must meet the external delays below, which the block's constraints
assume for the logic outside it. Minimum delays are 0 on every port. Ports not
listed get half the period of their clock. Every port is driven by a
``BUFx2`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input and output delay, base
     - ECO revision
   * - dsp0, dsp1 and their fill levels
     - 412 ps (35%)
     - 412 ps
   * - cam0 to cam3 and their fill levels
     - 529 ps (45%)
     - 529 ps
   * - dn
     - 470 ps (40%)
     - 588 ps (50%)
   * - ring
     - 2.25 ns (45% of 5.0 ns)
     - 2.25 ns
   * - scan, in shift mode
     - 5 ns (50% of 10 ns)
     - 5 ns

Scan
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
   * - ``scan_en``
     - shift enable, 0 in functional mode
   * - ``scan_mode``
     - test mode, 0 in functional mode. At 1 it bypasses the reset
       synchronizers.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chains on ``clk``
   * - ``scan_in[16]``, ``scan_out[16]``
     - chain on ``ring_clk``

Shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` at 1. The chains are
stitched by placement, so their order and lengths come with the netlist of
each revision. The ECO keeps every flop in its chain.

Hand-off
--------

The hand-off contains, for each revision:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the merged layout of the block
   * - LEF
     - the abstract, with pins, the L outline and the blockages
   * - Liberty
     - the block's timing model
   * - netlist
     - the final Verilog netlist, with scan stitched
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - the constraints of each mode, with the port budgets above

It also contains the routed databases of both revisions, the ECO script and
the sign-off configurations of both revisions. The Makefile builds every view
from the repository and the installed tools.
