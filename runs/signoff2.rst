Second whole sign-off
=====================

The second ``make signoff`` ran on the layout with the fixes of
runs/signoff1.rst, and for the first time with the testbench listed in
design.json and the project's scan, four-state and SLVT checks in place.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Project's checks
     - scan shift through 17 chains (26,637 flops), four-state simulation
       (44 control outputs, none unknown after reset, RTL and netlist),
       SLVT 0.52% of 104,641 cells, core skew 44.5 ps at SS and 30.1 ps at
       FF in both modes, ECO downstream margin +110.2 ps, utilization over
       the L 57.93% with the floorplan and scan rules: all passed
   * - Timing
     - slack, corners, parasitics, clocks, sdc, constrained and exceptions
       passed: setup +70.4 ps at SS (func), hold +5.1 ps at FF, clock skew
       38.9 ps and port skew 17.2 ps by sign-off's reading, clock slew
       48.1 ps at TT
   * - Logic
     - equiv, rtl, crossings, size passed
   * - Layout and decks
     - placement, macros, grid, routing, drc and lvs passed
   * - Function
     - bench, gatesim, coverage, mutants, power and goals passed their own
       items (13.605 GB/s read throughput, 1.0 grant a cycle, 105.5 mW) and
       failed only on pending rows that no longer had a miss under them,
       which were removed
   * - structure
     - failed: 10 constant outputs (dn_arlen[7:3], dn_awlen[7:3]) and 62
       unread inputs (len[7:3] of every slave port, dn_rid[5:4])
   * - electrical
     - failed: 6 pins over the slew limit, all at the inputs of the scan
       enable tree's third level, 523 ps against 320 at SS
   * - ir
     - failed: VDD 6.61% (46.2 mV) at u_rob_cam0.u_sram_high, VSS 4.60%
       (32.2 mV) at u_rob_cam3.u_sram_high, against 3%

::

   fail slew/func/SS: 6 pins over; worst scan_enable_buffer_3_5/A 0.5231 ns
        (at most 0.32), scan_enable_buffer_3_2/A 0.514 ns (at most 0.32)
   fail drop/VDD: 6.6056 % (at most 3), 46.2 mV at u_rob_cam0.u_sram_high.u_macro
   fail drop/VSS: 4.5976 % (at most 3), 32.2 mV at u_rob_cam3.u_sram_high.u_macro
   fail constant_output: 10 constant outputs not listed under [[allow]]
   fail unread_input: 62 unread inputs not listed under [[allow]]

Causes and fixes
----------------

* Scan enable tree. Its levels stopped once 24 nodes or fewer were left, so
  the root at the east port drove seven buffers spread over the whole die.
  The levels now go on until one buffer is left, with BUFx12f on the long
  nets of the fourth level and above.
* Structure. The constant and unread ports are those that the interface
  document defines so (bursts of at most 8 beats, and ARID {port, 2'b00,
  slot}), and are now listed under [[allow]] with that reason.
* Drop. Both worst points sit on camera macros, 2 mW each, whose M4 supply
  rails met only the core's M5 straps (0.12 um every 5.4 um). Each register
  file now has M5 straps of its own, 0.216 um every 1.2 um, tied to its
  rails and to the M6 straps, 0.3 um clear of its pin edges. The bumps were
  moved so that the VDD columns stand over the camera macros.

After the fixes
---------------

A sign-off run of the changed checks (``--only structure, electrical, slack,
parasitics, power, ir, drc, routing, grid, placement, macros, lvs, equiv``,
its own output folder) on the new layout passed all but ir. Setup slack is
+86.6 ps and hold +10.7 ps.

::

   PASS  structure    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   OPEN  ir           0 of 2 items passed
     fail drop/VDD: 5.1117 % (at most 3), 35.8 mV at u_rob_cam3.u_sram_low.u_macro
     fail drop/VSS: 9.4014 % (at most 3), 65.8 mV at u_rob_cam0.u_sram_high.u_macro

The macro straps brought VDD from 6.61% to 5.11%, but moving the VSS bumps
25 um north of the VDD ones took VSS from 4.60% to 9.40% at cam0's macro.
The macros draw 80.6 mW in all by sign-off's reading (their Liberty power
plus the 2 mW each of the limits), three times the 24 mW the plan assumed.
The drop stays open in signoff/pending. The next attempt is to put the bumps
of both rails over the camera columns again and to widen the M5 and M6
straps over the west arm. The constrained, clocks, sdc and exceptions checks
were not rerun on this layout (they passed on the one before, with the same
constraints), nor were the function checks.
