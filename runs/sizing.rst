Sizing: request-queue depth
===========================

The request-queue depth sets the size of the block most, and the
specification lets it lie between 2 and 8. The present RTL was synthesized at
four depths with the project's synthesis script (slow corner, every register
kept) and took the depth whose cell count comes nearest the planned 52,000.
The outline was then sized from the netlist at that depth.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Cells
     - Registers
     - Cell area (um2, macros included)
     - Side of the L for 52%
   * - 2
     - 78,039
     - 26,641
     - 16,065
     - 218.16 um
   * - 3
     - 80,004
     - 27,529
     - 16,443
     - 220.86 um
   * - 4
     - 81,610
     - 28,405
     - 16,847
     - 223.56 um
   * - 8
     - 89,323
     - 31,897
     - 18,308
     - 233.28 um

A step of depth costs about 1,600 to 1,900 cells, close to the 2,000 that
the plan estimated, but the whole block is about 26,000 cells over the
estimate at every depth, most of it registers. Depth 2 is the nearest and is
what the RTL now sets. An earlier synthesis, before the core reset
synchronizer's bypass became an OR, counted 78,366, 80,032, 82,493 and
89,390 cells at the same depths.

The outline at depth 2 (``make outline``) counts every flop at its scan
flop's area: 14,705 um2 of standard cells and 3,371 um2 of macros need an L
of 34,761 um2 at 52%. The nearest square on the 0.54 um step is 218.16 um,
whose L-shaped core of 34,758 um2 gives 52.00%. The bump points of the
sign-off configuration were placed anew on that grid.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 4 outline
     - Depth 2 outline
   * - Die (square, notch a quarter)
     - 224.1 um
     - 218.16 um
   * - Utilization over the L at the floorplan
     - 52.87% (placed)
     - 52.00%
   * - Cells after placement
     - 91,230
     - 87,145
   * - Setup slack after placement (SS, ideal clocks)
     - +55.7 ps
     - +55.0 ps

The cell counts are the synthesis tool's, before scan, tree and repair. The
throughput of depth 2 is the specification's concern (one queue alone gives
0.4 grants a cycle, three busy queues one a cycle) and is measured by the
testbench, not here.
