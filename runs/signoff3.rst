Third whole sign-off
====================

The third ``make signoff`` rebuilt marb from an empty build folder with the
fixes of runs/signoff2.rst: a scan enable tree that levels down to one
buffer, the interface's constant and unread ports listed under [[allow]],
M5 straps over each register file and the bumps moved over the camera
macros. The flow took about three minutes from synthesis to GDS.

Every check but the static drop passed: bench, coverage, mutants, gate
simulation, equivalence, the RTL comparison, structure, crossings, slack in
both modes at SS, TT and FF, clocks, electrical, placement, macros, grid,
routing, DRC, LVS and power. The project's own checks passed too: scan
shift through 17 chains, the four-state simulation, SLVT 0.18% of 106,685
cells, core skew 56.8 ps at SS and 42.4 ps at FF, the downstream margin at
the ECO's 588 ps (+93.6 ps) and the floorplan rules with 58.48% of the
L-shaped core used after the tree and repairs.

::

   OPEN  ir           0 of 2 items passed, 824 s
   fail drop/VDD: 5.1117 % (at most 3), 35.8 mV at u_rob_cam3.u_sram_low.u_macro
   fail drop/VSS: 9.4014 % (at most 3), 65.8 mV at u_rob_cam0.u_sram_high.u_macro

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - Slew pins over the limit
     - 6 (scan enable tree)
     - 0
   * - Structure items failing
     - 2 (constant and unread ports)
     - 0
   * - Static drop, VDD
     - 6.61%
     - 5.11%
   * - Static drop, VSS
     - 4.60%
     - 9.40%

The verdict was ``SIGNOFF OPEN marb (not signed off): 27 passed; open: ir``,
recorded with --record into runs/signoff.csv.

The register files' own straps helped VDD but not VSS, whose worst point is
now the upper cam0 register file at the south-west corner. The VSS current
map has not been read yet. That is the next step, before any further change
to the grid.
